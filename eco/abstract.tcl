# LEF abstract of a routed database

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(ABSTRACT_DB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
