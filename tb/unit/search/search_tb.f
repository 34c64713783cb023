rtl/bsdet_pkg.sv
sim/fakeram7_64x256.v
rtl/ram_64x256.sv
rtl/search_residual.sv
rtl/search_cost.sv
rtl/search_reliability.sv
rtl/search_group.sv
rtl/search.sv
tb/unit/search/search_tb.sv
