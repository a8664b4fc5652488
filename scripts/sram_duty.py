#!/usr/bin/env python3
import argparse
import re
import sys

FIELDS = ("beam", "bank", "edges", "enabled", "mask_edges", "mask_enabled", "pass_reads", "write_backs",
          "ingest_reads", "ingest_writes", "pulses_a", "pulses_b", "scan_edges", "end_ns")


def fail(message):
    print(f"FAIL  sram duty: {message}")
    sys.exit(1)


def read_log(path, beams, banks):
    rows = {}
    passed = False
    try:
        log = open(path)
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")
    with log:
        for line in log:
            line = line.strip()
            if line == "BENCH PASS":
                passed = True
            if not line.startswith("DUTY "):
                continue
            words = line.split()[1:]
            if len(words) != 2 * len(FIELDS) or tuple(words[0::2]) != FIELDS:
                fail(f"cannot read the line '{line}'")
            try:
                row = {name: float(value) if name == "end_ns" else int(value)
                       for name, value in zip(words[0::2], words[1::2])}
            except ValueError:
                fail(f"cannot read the line '{line}'")
            key = (row["beam"], row["bank"])
            if key in rows:
                fail(f"two lines for beam {key[0]} bank {key[1]}")
            rows[key] = row
    if not passed:
        fail(f"{path} has no BENCH PASS line")
    for beam in range(beams):
        for bank in range(banks):
            if (beam, bank) not in rows:
                fail(f"no line for beam {beam} bank {bank}")
    extra = sorted(set(rows) - {(beam, bank) for beam in range(beams) for bank in range(banks)})
    if extra:
        fail(f"a line for beam {extra[0][0]} bank {extra[0][1]}, outside {beams} beams of {banks} banks")
    return rows


# Rise and fall energy of the SRAM's clock pin, in pJ when the library's
# capacitance unit is 1 pF and its voltage unit 1 V.
def clock_energy(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or \
            not re.search(r'voltage_unit\s*:\s*"1V"', text):
        fail(f"{path} does not give capacitance in pF and voltage in V")
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not pin:
        fail(f"no clk pin in {path}")
    energy = {}
    for edge in ("rise_power", "fall_power"):
        table = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", pin.group(1))
        if not table:
            fail(f"no {edge} on the clk pin of {path}")
        values = {float(value) for value in table.group(1).split(",")}
        if len(values) != 1:
            fail(f"the {edge} of the clk pin depends on the slew in {path}")
        energy[edge] = values.pop()
    return energy["rise_power"] + energy["fall_power"]


def total(group):
    return {name: sum(row[name] for row in group) for name in FIELDS[2:-1]}


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="SRAM enable duty of the workload run")
    parser.add_argument("log")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--beams", type=int, default=6)
    parser.add_argument("--banks", type=int, default=4)
    args = parser.parse_args()

    rows = read_log(args.log, args.beams, args.banks)
    pulse_pj = clock_energy(args.liberty)

    # CHECKS
    failed = False
    for (beam, bank), row in sorted(rows.items()):
        for side in ("a", "b"):
            if row[f"pulses_{side}"] != row["enabled"]:
                print(f"FAIL  beam {beam} bank {bank}: SRAM {side.upper()} took {row[f'pulses_{side}']} gated pulses "
                      f"on {row['enabled']} enabled edges")
                failed = True
        accesses = row["pass_reads"] + row["write_backs"] + row["ingest_reads"] + row["ingest_writes"]
        if accesses != row["enabled"]:
            print(f"FAIL  beam {beam} bank {bank}: {accesses} accesses by kind, {row['enabled']} enabled edges")
            failed = True
    if len({row["edges"] for row in rows.values()}) != 1 or len({row["end_ns"] for row in rows.values()}) != 1:
        print("FAIL  the banks counted different windows")
        failed = True
    if failed:
        sys.exit(1)

    first = rows[(0, 0)]
    window_ns = first["end_ns"]
    edges = first["edges"]
    print(f"sram duty: {edges} edges in {window_ns:.3f} ns, {pulse_pj:.3f} pJ a pulse")

    # BY BEAM AND BANK
    print(f"{'beam':>4} {'bank':>4} {'enabled':>8} {'duty %':>7} {'mask edges':>10} {'in mask %':>9} "
          f"{'out %':>6} {'pass rd':>7} {'wr back':>7} {'ing rd':>6} {'ing wr':>6} {'ingest %':>8}")
    for (beam, bank), row in sorted(rows.items()):
        out_edges = row["edges"] - row["mask_edges"]
        ingest = row["ingest_reads"] + row["ingest_writes"]
        print(f"{beam:>4} {bank:>4} {row['enabled']:>8} {share(row['enabled'], row['edges']):>7.2f} "
              f"{row['mask_edges']:>10} {share(row['mask_enabled'], row['mask_edges']):>9.2f} "
              f"{share(row['enabled'] - row['mask_enabled'], out_edges):>6.2f} {row['pass_reads']:>7} "
              f"{row['write_backs']:>7} {row['ingest_reads']:>6} {row['ingest_writes']:>6} "
              f"{share(ingest, row['edges']):>8.2f}")

    # BY BANK OVER THE BEAMS
    print("bank mean over beams: duty %, in mask %, out of mask %, ingest only %")
    for bank in range(args.banks):
        counts = total([rows[(beam, bank)] for beam in range(args.beams)])
        print(f"bank {bank} {share(counts['enabled'], counts['edges']):.2f} "
              f"{share(counts['mask_enabled'], counts['mask_edges']):.2f} "
              f"{share(counts['enabled'] - counts['mask_enabled'], counts['edges'] - counts['mask_edges']):.2f} "
              f"{share(counts['ingest_reads'] + counts['ingest_writes'], counts['edges']):.2f}")

    # SRAM CLOCK POWER BY BEAM
    # Two SRAMs a bank, each charged its pin's energy on every pulse.
    print("beam: mean duty %, clock power of its 8 SRAMs gated and free-running (mW)")
    for beam in range(args.beams):
        counts = total([rows[(beam, bank)] for bank in range(args.banks)])
        pulses = counts["pulses_a"] + counts["pulses_b"]
        free = 2 * counts["edges"]
        print(f"beam {beam} {share(pulses, free):.2f} {pulse_pj * pulses / window_ns:.3f} {pulse_pj * free / window_ns:.3f}")

    print("PASS  sram duty: every SRAM's gated pulses equal its enabled edges")


if __name__ == "__main__":
    main()
