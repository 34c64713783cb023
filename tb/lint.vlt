`verilator_config

// scan ports, which the layout joins to the chains after synthesis
lint_off -rule UNUSEDSIGNAL -file "rtl/bsdet.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "rtl/ingest.sv" -match "*'scan_en'*"

// tag fields that a consumer does not need travel with the whole tag
lint_off -rule UNUSEDSIGNAL -file "rtl/sched.sv" -match "*'lane_finished_tag'*"
lint_off -rule UNUSEDSIGNAL -file "rtl/detout.sv" -match "*'result_tag'*"

// the output word's upper bits are zero in the interface's layout
lint_off -rule UNUSEDSIGNAL -file "rtl/detout.sv" -match "*'result_word'*"

// register bits that no field of the register table implements
lint_off -rule UNUSEDSIGNAL -file "rtl/regs_core.sv" -match "*'access_wdata'*"

// widths and indices kept for the package's users and the reader
lint_off -rule UNUSEDPARAM -file "rtl/bsdet_pkg.sv" -match "*'YW'*"
lint_off -rule UNUSEDPARAM -file "rtl/bsdet_pkg.sv" -match "*'FW'*"
lint_off -rule UNUSEDPARAM -file "rtl/bsdet_pkg.sv" -match "*'TAG_BITS'*"
lint_off -rule UNUSEDPARAM -file "rtl/search.sv" -match "*'A'*"
