# Tool layer

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8
VIEWS_THREADS ?= 4
SIM_THREADS ?= 4
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 600

# slow corner, LVT first so that flops and buffers default to it
# The first library sets the units (ps, fF), so the macros' ns views come last.
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,fakeram7_64x256 fakeram7_256x256 fakeregfile_128x64,$(LIB_DIR)/$(macro).lib)

# versions that go into the stage hashes
SYNTH_VERSION = $(shell gatesyn --version)
LAYOUT_VERSION = $(shell laypnr -version)
SIM_VERSION = $(shell poppy --version)
EQUIV_VERSION = $(shell eqcheck --version)

# synthesis: $(call synthesize,FOLDER,SDC,TOP,FILES)
define synthesize
mkdir -p $(1)
SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SLOW_LIBS)" gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) 2>&1 | tee $(1)/synth.log
endef

# hooks with the layout tool's own repair commands, which the flow scripts source
export GLOBAL_ROUTE_HOOK := tools/hooks/global_route.tcl
export ROUTE_REPAIR_HOOK := tools/hooks/route_repair.tcl
# the clock trunk's routing layers and priority, kept from the tree builder
export CLOCK_TRUNK_HOOK := tools/hooks/clock_trunk.tcl
# The strip revision's repairs keep the base's logic: no remapped cones, pin
# swaps, dropped inverters or merged ties.
export KEEP_LOGIC_HOOK := $(if $(filter bsdet_strip,$(REVISION)),tools/hooks/keep_logic.tcl)

# layout stage: $(call layout_stage,SCRIPT,LOG)
define layout_stage
mkdir -p $(dir $(2))
laypnr -threads $(LAYOUT_THREADS) -no_splash -no_init -exit $(1) 2>&1 | tee $(2)
endef

# layout stage that must stop with an error: $(call layout_stage_stops,SCRIPT,LOG,SETTINGS)
# SETTINGS are environment words, and the step fails if the stage ends normally.
define layout_stage_stops
mkdir -p $(dir $(2))
! $(3) laypnr -threads $(LAYOUT_THREADS) -no_splash -no_init -exit $(1) > $(2) 2>&1
endef

# view session on the routed database: $(call view_session,SCRIPT,LOG,SETTINGS)
# The layout tool wrote the database, so it also writes the views; OpenROAD
# can't read its .odb. SETTINGS are environment words such as VIEW_CORNER=ff.
define view_session
mkdir -p $(dir $(2))
$(3) laypnr -threads $(VIEWS_THREADS) -no_splash -no_init -exit $(1) 2>&1 | tee $(2)
endef

# bench run: $(call simulate,TOP,FILES,SEED,PLUSARGS,LOG)
# The run passes only when it exits 0 and the bench's last line is BENCH PASS.
# The simulator's own messages, which start with its name, can follow it.
define simulate
mkdir -p $(dir $(5))
poppy sim --threads $(SIM_THREADS) --top $(1) --seed $(3) $(2) $(4) 2>&1 | tee $(5)
! grep -q 'BENCH FAIL' $(5)
grep -v '^poppy: ' $(5) | tail -n 1 | grep -qx 'BENCH PASS'
endef

# four-state reset run: $(call reset_simulate,TOP,FILES,PLUSARGS,LOG)
# Path delays and timing checks are off, so that a netlist runs on the kit's
# cell models from unknown flop states. One shell line, so that a caller can
# negate it for a bad input. The run passes only when the simulator exits 0
# and the testbench's last line is RESET PASS.
define reset_simulate
mkdir -p $(dir $(4)) && poppy sim --threads $(SIM_THREADS) --seed 1 -nospecify --top $(1) $(2) $(3) 2>&1 | tee $(4) && grep -v '^poppy: ' $(4) | tail -n 1 | grep -qx 'RESET PASS'
endef

# equivalence of a netlist with the RTL:
# $(call prove,FOLDER,TOP,NETLIST,STAGES,FILES,CLOCKS,RESETS,CONSTANTS,REMOVED,EXIT)
# CONSTANTS are input:value words, held through the proof; REMOVED names the
# outputs that the netlist copy lacks, which leave the reference too. EXIT is
# the checker's exit code that the step wants: 0 (equivalent), or 1 (a
# difference found) for a bad input; any other code fails the step, and 2 is
# no answer. The reset pins are held low for reset_cycles ticks before the
# comparison starts. The RTL holds x (reads past an end, case defaults), which
# the reference's findings list, so an x of the reference may be any value
# (golden_x: dont_care); under golden_x: free the proof finds no answer.
# The checker refuses inputs in its working folder, so they lie one folder
# below, and a path through a symbolic link, so the hints go by their real path.
define prove
rm -rf $(1) && mkdir -p $(1)/in
gatesyn ref --top $(2) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach port,$(9),--remove-port $(port)) --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(5)
cp $(3) $(1)/in/net.v
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: dont_care" \
  "coarse_cells: true" \
  "control_rule: off" \
  "constants: {$(subst @, ,$(subst $(space),$(comma)$(space),$(foreach pair,$(8),$(subst :,:@,$(pair)))))}" \
  "reset: {$(subst @, ,$(subst $(space),$(comma)$(space),$(foreach pin,$(7),$(pin):@0)))}" \
  "reset_cycles: 8" \
  "clock: [$(subst $(space),$(comma)$(space),$(6))]" \
  "hints: ['$(realpath $(4))']" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'" \
  "trace_vcd: 'difference.vcd'" \
  "threads: $(EQUIV_THREADS)" \
  "budget_wall_s: $(EQUIV_WALL_S)" > $(1)/job.yaml
status=0; (cd $(1) && eqcheck --config job.yaml) || status=$$?; \
  python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print("equiv: %s, exit %s, %.0f s, %s outputs and %s macro pins compared" % (r["verdict"], r["exit_code"], r["resources"]["wall_s"], r["counted"]["outputs_compared"], r["counted"]["box_pins_compared"]))' $(1)/report.json || true; \
  echo "equiv: eqcheck exit $$status, wanted $(or $(10),0)"; \
  test $$status -eq $(or $(10),0)
endef

comma := ,
empty :=
space := $(empty) $(empty)

# the metal-only change's routing layers, and gate inputs one at a time in
# the timing that judges it, as sign-off's timer takes them
export ECO_ROUTING_HOOK := tools/hooks/eco_routing.tcl
export TIMING_HOOK := tools/hooks/signoff_timing.tcl
