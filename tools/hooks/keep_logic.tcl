# Logic of the base netlist

# keep every gate, inverter and tie cell, so that repair only sizes and buffers
set_opt_config -keep_logic 1 -keep_tie_cells 1
