# Netlists and abstract of the final database
set top $::env(TOP)
set stage $::env(STAGE_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $::env(BUILD)/final/$top.odb

# Netlists, the second with supply ports and connections for the parent's LVS
write_verilog $stage/$top.v
write_verilog -include_pwr_gnd $stage/$top.pg.v

# The abstract is finished and checked by views_lef.py
file mkdir $stage/raw
write_abstract_lef -bloat_occupied_layers $stage/raw/$top.lef
