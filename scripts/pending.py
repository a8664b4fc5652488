"""Reads the open items of signoff/pending."""
import re
from pathlib import Path

# Sign-off's own rows are NAME:CHECK or NAME:CHECK:ITEM. The project's own
# scripts use keys without a colon.
SIGNOFF_KEY = re.compile(r"[A-Za-z0-9_.*-]+:[A-Za-z0-9_.*-]+(:\S+)?")
OWN_KEY = re.compile(r"[a-z][a-z0-9_]*")


class PendingError(Exception):
    pass


def read_pending(path):
    """The project's own rows as {key: reason}. A line that is neither kind of
    row, or a row without a reason, is an error."""
    path = Path(path)
    if not path.is_file():
        raise PendingError(f"missing open items file {path}")
    own = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 1)
        key = words[0]
        if len(words) < 2:
            raise PendingError(f"{path}:{number}: row {key} gives no figure or reason")
        if SIGNOFF_KEY.fullmatch(key):
            continue
        if not OWN_KEY.fullmatch(key):
            raise PendingError(f"{path}:{number}: cannot read the key of: {text}")
        if key in own:
            raise PendingError(f"{path}:{number}: row {key} is listed twice")
        own[key] = words[1]
    return own
