read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# OPEN SCAN INPUT
set inst [$block findInst $::env(FAULT_FLOP)]
if {$inst eq "NULL"} {
    puts "handoff fault: no instance $::env(FAULT_FLOP)"
    exit 1
}
[$inst findITerm SI] disconnect
write_db $::env(OUTPUT_DB)
puts "handoff fault: opened the scan input of $::env(FAULT_FLOP)"
