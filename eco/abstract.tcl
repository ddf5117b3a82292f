# LEF abstract of a routed database

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(ABSTRACT_DB)
write_abstract_lef $::env(ABSTRACT_LEF)
