# Fill cells in the rows' gaps

read_db $::env(INPUT)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUTPUT)
