set level $::env(LEVEL)
set database $::env(DATABASE)
set out $::env(HANDOFF_OUT)

# Fill and decap cells stay in, since they join the supply nets that LVS
# compares.
read_db $database
write_verilog -include_pwr_gnd $out/$level.pg.v
