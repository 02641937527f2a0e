# xbar_core abstract for chip integration, from the final database

read_db $::env(DATABASE_FILE)

# Every routing layer the top uses is blocked whole over the die, so the chip routes nothing
# across the block and reaches it only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
