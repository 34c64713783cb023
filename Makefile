# Detector slice build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

BUILD := build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# design files, in order, from design.json
ifeq ($(wildcard design.json),)
$(error design.json is missing: it names the top, the RTL and the bench)
endif
design = $(shell python3 -c 'import json, glob; d = json.load(open("design.json")); expand = lambda names: " ".join(dict.fromkeys(f for name in names for f in sorted(glob.glob(name)))); print($(1))')
TOP := $(call design,d["top"])
RTL := $(call design,expand(d["files"]))
INCLUDES := $(call design," ".join("-I" + i for i in d.get("inc") or []))
BENCH_TOP = $(call design,d["bench"]["top"])
BENCH_FILES = $(call design,expand(d["bench"]["files"]))
BENCH_RUNS = $(call design," ".join(str(n) for n in range(len((d.get("bench") or {}).get("plusargs") or []))))
PERIOD_NS = $(call design,d["clocks"][0]["period_ns"])
CLOCKS = $(call design," ".join(c["port"] for c in d["clocks"]))
RESETS = $(call design," ".join(r["port"] for r in [d["reset"]] + (d.get("more_resets") or [])))
MODELS := $(wildcard sim/*.v)
FUNC_SDC := constraints/bsdet_func.sdc
SHIFT_SDC := constraints/bsdet_shift.sdc
# Revisions: the base, and the strip revision that cedes a north band to
# the channel estimator. The strip is built from the base's routed design
# with REVISION=bsdet_strip (make strip), in folders of its own.
REVISION ?= bsdet
export REVISION
ifeq ($(REVISION),bsdet)
REVISION_BUILD := $(BUILD)
LAYOUT_DIR := $(BUILD)/layout
else ifeq ($(REVISION),bsdet_strip)
REVISION_BUILD := $(BUILD)/bsdet_strip
LAYOUT_DIR := $(REVISION_BUILD)/layout
else
$(error REVISION is $(REVISION), expected bsdet or bsdet_strip)
endif
SIGNOFF_CONFIG := signoff/$(REVISION).toml
SDC_FILES := $(FUNC_SDC) constraints/bsdet_crossings.sdc

include tools/tools.mk

.PHONY: synth lint sim bench early equiv equiv-bad floorplan place cts route gds picture views ci clean FORCE \
  model-test unit-tests lanes-check layout-checks clock-check feed-check signoff reset-x \
  strip signoff-revision pins-check strip-ci
FORCE:

# content stamps
# A stamp is rewritten only when the content of its inputs or the listed
# words change, so a fresh checkout or an old build folder redoes nothing
# that is still current.
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/bsdet.v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,design.json $(RTL) $(SDC_FILES) tools/synth.tcl,$(SYNTH_VERSION) $(SYNTH_THREADS) $(SLOW_LIBS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(TOP),$(RTL))

synth: $(NETLIST)

# lint of the RTL
LINT_DIR := $(BUILD)/lint

$(LINT_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,design.json $(RTL) $(MODELS) tb/lint.vlt,$(shell verilator --version))

# The cell and macro models only stand in for the kit, so their warnings are
# waived; tb/lint.vlt gives the reason for each waiver in the RTL.
$(LINT_DIR)/lint.pass: $(LINT_DIR)/inputs.sha256
	printf '`verilator_config\nlint_off -file "sim/*"\n' > $(LINT_DIR)/models.vlt
	verilator --lint-only -Wall $(INCLUDES) --top-module $(TOP) $(LINT_DIR)/models.vlt tb/lint.vlt $(RTL) $(MODELS) 2>&1 | tee $(LINT_DIR)/lint.log
	touch $@

lint: $(LINT_DIR)/lint.pass

# the bench in the simulator, one run for each entry of its plusargs
# The crossing checks are bound into the RTL here. They stay out of
# design.json, because the sign-off builds that bench on netlists too and
# holds it to the ports.
SIM_DIR := $(BUILD)/sim
SIM_SEED ?= 1
CROSSING_CHECKS := tb/crossing_check.sv

$(SIM_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,design.json $(RTL) $(MODELS) $(BENCH_FILES) $(CROSSING_CHECKS),$(SIM_VERSION) $(SIM_SEED))

$(SIM_DIR)/run%.pass: $(SIM_DIR)/inputs.sha256
	@echo "bench run $*: $$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["plusargs"][$*])')"
	$(call simulate,$(BENCH_TOP),$(INCLUDES) $(RTL) $(MODELS) $(BENCH_FILES) $(CROSSING_CHECKS),$(SIM_SEED),$$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["plusargs"][$*])') +period_ns=$(PERIOD_NS) +crossings=3,$(SIM_DIR)/run$*.log)
	touch $@

sim: $(foreach run,$(BENCH_RUNS),$(SIM_DIR)/run$(run).pass)
	@echo "sim: $(words $(BENCH_RUNS)) passed, 0 failed"

# the sign-off's bench, mutant and coverage checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-bench

# four-state reset simulation on the RTL and on the synthesized netlist
# Each patch in tests/cases/bad_reset must make the RTL fail on the output
# that names it.
RESET_DIR := $(BUILD)/reset
RESET_BENCH := tb/reset_tb.sv
CLOCK_PERIODS = $(call design," ".join("+" + c["port"] + "_period_ns=" + str(c["period_ns"]) for c in d["clocks"]))
KIT_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
MACRO_MODELS := $(wildcard sim/fake*.v)

# The kit models RVT only, so the LVT and SLVT cells take copies of them.
$(RESET_DIR)/cells.v: scripts/cell_models.py $(KIT_CELL_MODELS)
	mkdir -p $(RESET_DIR)
	python3 scripts/cell_models.py $@ $(KIT_CELL_MODELS)

reset-x: $(NETLIST) $(RESET_DIR)/cells.v
	$(call reset_simulate,reset_tb,$(RTL) $(MODELS) $(RESET_BENCH),$(CLOCK_PERIODS),$(RESET_DIR)/rtl.log)
	$(call reset_simulate,reset_tb,$(RESET_DIR)/cells.v $(MACRO_MODELS) $(NETLIST) $(RESET_BENCH),$(CLOCK_PERIODS),$(RESET_DIR)/netlist.log)
	for patch in tests/cases/bad_reset/*.patch; do \
	  name=$$(basename $$patch .patch); \
	  echo "reset-x: $$patch must fail on $$name"; \
	  rm -rf $(RESET_DIR)/$$name && mkdir -p $(RESET_DIR)/$$name && cp -r rtl $(RESET_DIR)/$$name/ && \
	  patch -s -p1 -d $(RESET_DIR)/$$name < $$patch && \
	  ! { $(call reset_simulate,reset_tb,$(patsubst rtl/%,$(RESET_DIR)/$$name/rtl/%,$(RTL)) $(MODELS) $(RESET_BENCH),$(CLOCK_PERIODS),$(RESET_DIR)/$$name/run.log); } > /dev/null && \
	  grep -m 1 "FAIL $$name is" $(RESET_DIR)/$$name/run.log || exit 1; \
	done

# layout stages
# The scripts take their files from flow/settings.tcl, and each stage
# starts from the database that the one before saved in the layout folder.
export LAYOUT_DIR
export SYNTH_NETLIST := $(NETLIST)
export FUNC_SDC
export PLACE_THREADS := $(LAYOUT_THREADS)
FLOORPLAN_DB := $(LAYOUT_DIR)/1_floorplan.odb
SCAN_DB := $(LAYOUT_DIR)/2_scan.odb
PDN_DB := $(LAYOUT_DIR)/3_pdn.odb
PLACED_DB := $(LAYOUT_DIR)/4_place.odb
PLACED_DEF := $(LAYOUT_DIR)/4_place.def
CTS_DB := $(LAYOUT_DIR)/5_cts.odb
GLOBAL_ROUTE_DB := $(LAYOUT_DIR)/6_global_route.odb
ROUTED_DB := $(LAYOUT_DIR)/7_route.odb
REPAIRED_DB := $(LAYOUT_DIR)/8_route_repair.odb
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_NETLIST := $(LAYOUT_DIR)/final.v
FINAL_GDS := $(LAYOUT_DIR)/bsdet.gds

# The released layout of each revision is the flow's own layout from
# synthesis (make gds), which the checks, the views and the sign-off judge.
# LAYOUT_SOURCE=eco points them at release 1.2's routed database with the
# metal-only change of release 1.3 (make eco), which builds only at the
# commit that the release notes name for release 1.3.
LAYOUT_SOURCE ?= flow
ECO_DIR := $(REVISION_BUILD)/eco
ifeq ($(LAYOUT_SOURCE),eco)
RESULT_DIR := $(ECO_DIR)
BASE_RESULT_DIR := $(BUILD)/eco
STRIP_RESULT_DIR := $(BUILD)/bsdet_strip/eco
RESULT_TARGET := eco
else ifeq ($(LAYOUT_SOURCE),flow)
RESULT_DIR := $(LAYOUT_DIR)
BASE_RESULT_DIR := $(BUILD)/layout
STRIP_RESULT_DIR := $(BUILD)/bsdet_strip/layout
RESULT_TARGET := gds
else
$(error LAYOUT_SOURCE is $(LAYOUT_SOURCE), expected eco or flow)
endif
RESULT_DEF := $(RESULT_DIR)/final.def
RESULT_NETLIST := $(RESULT_DIR)/final.v
RESULT_ODB := $(RESULT_DIR)/final.odb
RESULT_GDS := $(RESULT_DIR)/bsdet.gds
LAYOUT_WORDS = $(LAYOUT_VERSION) $(LAYOUT_THREADS)
LAYOUT_COMMON := flow/settings.tcl $(wildcard flow/common.tcl)

# floorplan: die, rows, macros and pins
# The strip revision starts from the base's routed netlist, pins and scan
# chains, and goes on to the power grid with no scan swap.
ifeq ($(REVISION),bsdet)
FLOORPLAN_INPUTS := $(NETLIST)
PDN_INPUT := $(SCAN_DB)
else
BASE_LAYOUT_DIR := $(BUILD)/layout
export BASE_LAYOUT_DIR
FLOORPLAN_INPUTS := $(BASE_LAYOUT_DIR)/final.v $(BASE_LAYOUT_DIR)/final.def $(BASE_LAYOUT_DIR)/scan_chains.txt \
  $(BASE_LAYOUT_DIR)/reports/floorplan.rpt \
  scripts/strip_pins.py scripts/pin_order.py
PDN_INPUT := $(FLOORPLAN_DB)
STRIP_HEIGHT = $(shell tclsh <<< 'source flow/settings.tcl; puts $$strip_height')
endif

$(LAYOUT_DIR)/floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS) $(SDC_FILES) $(LAYOUT_COMMON) flow/floorplan.tcl,$(LAYOUT_WORDS))

$(FLOORPLAN_DB): $(LAYOUT_DIR)/floorplan.sha256
ifeq ($(REVISION),bsdet_strip)
	python3 scripts/strip_pins.py $(BASE_LAYOUT_DIR)/final.def $(STRIP_HEIGHT) $(LAYOUT_DIR)/strip_pins.txt \
	  --macros $(LAYOUT_DIR)/strip_macros.txt
	cp $(BASE_LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/scan_chains.txt
endif
	$(call layout_stage,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log)

# scan flops in place of the plain ones
$(LAYOUT_DIR)/scan.sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$@,$(FLOORPLAN_DB) $(LAYOUT_COMMON) flow/scan_swap.tcl,$(LAYOUT_WORDS))

$(SCAN_DB): $(LAYOUT_DIR)/scan.sha256
	$(call layout_stage,flow/scan_swap.tcl,$(LAYOUT_DIR)/2_scan.log)

# power grid
$(LAYOUT_DIR)/pdn.sha256: $(PDN_INPUT) FORCE
	$(call stamp,$@,$(PDN_INPUT) $(LAYOUT_COMMON) flow/pdn.tcl,$(LAYOUT_WORDS))

$(PDN_DB): $(LAYOUT_DIR)/pdn.sha256
	$(call layout_stage,flow/pdn.tcl,$(LAYOUT_DIR)/3_pdn.log)

floorplan: $(PDN_DB)

# placement and scan stitching
$(LAYOUT_DIR)/place.sha256: $(PDN_DB) FORCE
	$(call stamp,$@,$(PDN_DB) $(SDC_FILES) $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl,$(LAYOUT_WORDS))

$(PLACED_DB) $(PLACED_DEF) &: $(LAYOUT_DIR)/place.sha256
	$(call layout_stage,flow/place.tcl,$(LAYOUT_DIR)/4_place.log)

place: $(PLACED_DB)

# clock trees
$(LAYOUT_DIR)/cts.sha256: $(PLACED_DB) FORCE
	$(call stamp,$@,$(PLACED_DB) $(SDC_FILES) $(LAYOUT_COMMON) $(wildcard flow/clock_arrivals.tcl) flow/cts.tcl flow/clock_trunk.tcl $(CLOCK_TRUNK_HOOK),$(LAYOUT_WORDS))

$(CTS_DB): $(LAYOUT_DIR)/cts.sha256
	$(call layout_stage,flow/cts.tcl,$(LAYOUT_DIR)/5_cts.log)

cts: $(CTS_DB)

# global and detailed routing
$(LAYOUT_DIR)/global_route.sha256: $(CTS_DB) FORCE
	$(call stamp,$@,$(CTS_DB) $(SDC_FILES) $(LAYOUT_COMMON) flow/global_route.tcl $(GLOBAL_ROUTE_HOOK) $(CLOCK_TRUNK_HOOK),$(LAYOUT_WORDS))

$(GLOBAL_ROUTE_DB): $(LAYOUT_DIR)/global_route.sha256
	$(call layout_stage,flow/global_route.tcl,$(LAYOUT_DIR)/6_global_route.log)

$(LAYOUT_DIR)/route.sha256: $(GLOBAL_ROUTE_DB) FORCE
	$(call stamp,$@,$(GLOBAL_ROUTE_DB) $(SDC_FILES) $(LAYOUT_COMMON) flow/route.tcl $(CLOCK_TRUNK_HOOK),$(LAYOUT_WORDS))

$(ROUTED_DB): $(LAYOUT_DIR)/route.sha256
	$(call layout_stage,flow/route.tcl,$(LAYOUT_DIR)/7_route.log)

# timing repair on extracted wires
$(LAYOUT_DIR)/route_repair.sha256: $(ROUTED_DB) FORCE
	$(call stamp,$@,$(ROUTED_DB) $(SDC_FILES) $(LAYOUT_COMMON) flow/route_repair.tcl $(ROUTE_REPAIR_HOOK),$(LAYOUT_WORDS))

$(REPAIRED_DB): $(LAYOUT_DIR)/route_repair.sha256
	$(call layout_stage,flow/route_repair.tcl,$(LAYOUT_DIR)/8_route_repair.log)

route: $(REPAIRED_DB)

# fill, final database, DEF and netlist
$(LAYOUT_DIR)/finish.sha256: $(REPAIRED_DB) FORCE
	$(call stamp,$@,$(REPAIRED_DB) $(LAYOUT_COMMON) flow/finish.tcl,$(LAYOUT_WORDS))

$(FINAL_DEF) $(FINAL_NETLIST) &: $(LAYOUT_DIR)/finish.sha256
	$(call layout_stage,flow/finish.tcl,$(LAYOUT_DIR)/8_finish.log)

# GDS merge by KLayout, with the kit's files as flow/settings.tcl names them
GDS_ARGS = $(shell tclsh <<< 'source flow/settings.tcl; puts [join [list --tech $$gds_layer_map {*}[concat {*}[lmap lef [concat [list $$tech_lef] $$cell_lefs $$macro_lefs] {list --lef $$lef}]] {*}[concat {*}[lmap gds $$gds_cells {list --cells $$gds}]] --top $$top_module --allow-empty [format {"%s"} [join $$gds_allow_empty |]]]]')

$(LAYOUT_DIR)/gds.sha256: $(FINAL_DEF) FORCE
	$(call stamp,$@,$(FINAL_DEF) flow/settings.tcl flow/gds.py,)

$(FINAL_GDS): $(LAYOUT_DIR)/gds.sha256
	python3 flow/gds.py $(FINAL_DEF) $@ $(GDS_ARGS) 2>&1 | tee $(LAYOUT_DIR)/9_gds.log

gds: $(FINAL_GDS)

# Release 1.2's routed databases, built again at the release's commit in a
# worktree of its own with a clean environment, and taken only if they
# match the checksums of the release notes. Later flow changes never touch
# them.
.PHONY: eco eco-both eco-timing
ARCHIVE_COMMIT := 118db07
ARCHIVE_TITLE := Routed databases of release 1.2
ARCHIVE_DIR := $(BUILD)/release-1.2
ARCHIVE_SOURCE := $(ARCHIVE_DIR)/source
ARCHIVE_REVISION_DIR := $(ARCHIVE_DIR)/$(REVISION)
ARCHIVE_LAYOUT := $(ARCHIVE_SOURCE)/$(patsubst $(BUILD)%,build%,$(LAYOUT_DIR))

$(ARCHIVE_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,scripts/release_archive.py,$(ARCHIVE_COMMIT))

$(ARCHIVE_DIR)/built: $(ARCHIVE_DIR)/inputs.sha256
	git cat-file -e $(ARCHIVE_COMMIT)^{commit} || { test "$$(git rev-parse --is-shallow-repository)" = true && git fetch -q --unshallow; }
	test -e $(ARCHIVE_SOURCE)/.git || git worktree add --force --detach $(ARCHIVE_SOURCE) $(ARCHIVE_COMMIT)
	test "$$(git -C $(ARCHIVE_SOURCE) rev-parse --short=7 HEAD)" = $(ARCHIVE_COMMIT)
	env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) $(MAKE) -C $(ARCHIVE_SOURCE) strip
	touch $@

$(ARCHIVE_REVISION_DIR)/final.def $(ARCHIVE_REVISION_DIR)/final.odb &: $(ARCHIVE_DIR)/built doc/release.rst scripts/release_archive.py
	python3 scripts/release_archive.py --notes doc/release.rst --title "$(ARCHIVE_TITLE)" --revision $(REVISION) \
	  --layout $(ARCHIVE_LAYOUT) --archive $(ARCHIVE_REVISION_DIR) --also scan_chains.txt
	! python3 scripts/release_archive.py --notes tests/cases/bad_archive/release.rst --title "$(ARCHIVE_TITLE)" \
	  --revision bsdet --layout tests/cases/bad_archive --archive $(ARCHIVE_DIR)/bad > $(ARCHIVE_DIR)/bad_archive.txt
	grep -q '^FAIL bsdet final.odb: ' $(ARCHIVE_DIR)/bad_archive.txt

# The metal-only change: the patch on the spares, found on the archived
# DEF, then the stage that wires and routes it on the archived database
# with the held layers kept, and the parasitics that sign-off extracts.
ECO_LIBERTY = $(shell tclsh <<< 'source flow/settings.tcl; puts $$slow_liberty')
export ECO_IN := $(abspath $(ARCHIVE_REVISION_DIR)/final.odb)
export ECO_PATCH := $(abspath $(ECO_DIR)/patch.tcl)
export ECO_HELD := $(abspath $(ECO_DIR)/held.txt)
export ECO_DIR

$(ECO_DIR)/patch.sha256: $(ARCHIVE_REVISION_DIR)/final.def FORCE
	$(call stamp,$@,$(ARCHIVE_REVISION_DIR)/final.def $(ARCHIVE_REVISION_DIR)/scan_chains.txt scripts/eco_patch.py flow/settings.tcl,)

$(ECO_DIR)/patch.tcl $(ECO_DIR)/plan.tsv $(ECO_DIR)/held.txt $(ECO_DIR)/scan_chains.txt &: $(ECO_DIR)/patch.sha256
	python3 scripts/eco_patch.py $(ARCHIVE_REVISION_DIR)/final.def $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
	  --revision $(REVISION) --tcl $(ECO_DIR)/patch.tcl --table $(ECO_DIR)/plan.tsv --held $(ECO_DIR)/held.txt \
	  --chains $(ARCHIVE_REVISION_DIR)/scan_chains.txt --chains-out $(ECO_DIR)/scan_chains.txt \
	  2>&1 | tee $(ECO_DIR)/patch.log

$(ECO_DIR)/eco.sha256: $(ECO_DIR)/patch.tcl FORCE
	$(call stamp,$@,$(ARCHIVE_REVISION_DIR)/final.odb $(ECO_DIR)/patch.tcl $(ECO_DIR)/held.txt $(SDC_FILES) $(LAYOUT_COMMON) flow/eco.tcl $(ECO_ROUTING_HOOK),$(LAYOUT_WORDS))

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v &: $(ECO_DIR)/eco.sha256
	$(call layout_stage,flow/eco.tcl,$(ECO_DIR)/eco.log)

$(ECO_DIR)/gds.sha256: $(ECO_DIR)/final.def FORCE
	$(call stamp,$@,$(ECO_DIR)/final.def flow/settings.tcl flow/gds.py,)

$(ECO_DIR)/bsdet.gds: $(ECO_DIR)/gds.sha256
	python3 flow/gds.py $(ECO_DIR)/final.def $@ $(GDS_ARGS) 2>&1 | tee $(ECO_DIR)/gds.log

# parasitics for timing, by OpenROAD's own extraction as sign-off runs it,
# of a routed DEF: $(call extraction,DEF,SPEF)
define extraction
EXTRACT_DEF=$(abspath $(1)) FINAL_SPEF=$(abspath $(2)) openroad -threads 4 -no_init -no_splash -exit flow/extract.tcl 2>&1 | tee $(2).log
endef

$(ECO_DIR)/extract.sha256: $(ECO_DIR)/final.def FORCE
	$(call stamp,$@,$(ECO_DIR)/final.def flow/settings.tcl flow/extract.tcl,)

$(ECO_DIR)/final.spef: $(ECO_DIR)/extract.sha256
	$(call extraction,$(ECO_DIR)/final.def,$@)

$(ARCHIVE_REVISION_DIR)/extract.sha256: $(ARCHIVE_REVISION_DIR)/final.def FORCE
	$(call stamp,$@,$(ARCHIVE_REVISION_DIR)/final.def flow/settings.tcl flow/extract.tcl,)

$(ARCHIVE_REVISION_DIR)/final.spef: $(ARCHIVE_REVISION_DIR)/extract.sha256
	$(call extraction,$(ARCHIVE_REVISION_DIR)/final.def,$@)

# The change's gates, timed as sign-off times them, before on the archived
# database and after on the changed one, and the worst endpoints of the
# changed layout in each mode and corner.
ECO_SLACK_INPUTS := $(ECO_DIR)/plan.tsv $(LAYOUT_COMMON) flow/eco_slack.tcl $(SDC_FILES) $(TIMING_HOOK)

$(ECO_DIR)/reports/gates_before_%.tsv: $(ARCHIVE_REVISION_DIR)/final.spef $(ECO_SLACK_INPUTS)
	$(call view_session,flow/eco_slack.tcl,$(ECO_DIR)/reports/gates_before_$*.log,SLACK_DB=$(abspath $(ARCHIVE_REVISION_DIR)/final.odb) FINAL_SPEF=$(abspath $<) SLACK_CORNER=$* ECO_PLAN=$(abspath $(ECO_DIR)/plan.tsv) ECO_SLACK=$(abspath $@))

$(ECO_DIR)/reports/gates_after_%.tsv: $(ECO_DIR)/final.spef $(ECO_DIR)/final.odb $(ECO_SLACK_INPUTS)
	$(call view_session,flow/eco_slack.tcl,$(ECO_DIR)/reports/gates_after_$*.log,SLACK_DB=$(abspath $(ECO_DIR)/final.odb) FINAL_SPEF=$(abspath $<) SLACK_CORNER=$* ECO_PLAN=$(abspath $(ECO_DIR)/plan.tsv) ECO_SLACK=$(abspath $@))

SLACK_CHECKS := func_ss func_ff shift_ss shift_ff

$(ECO_DIR)/reports/slack_%_signoff.tsv: $(ECO_DIR)/final.spef $(ECO_DIR)/final.odb $(LAYOUT_COMMON) flow/endpoint_slack.tcl $(SDC_FILES) $(SHIFT_SDC) $(TIMING_HOOK)
	$(call view_session,flow/endpoint_slack.tcl,$(ECO_DIR)/reports/slack_$*.log,SLACK_DB=$(abspath $(ECO_DIR)/final.odb) FINAL_SPEF=$(abspath $<) SLACK_DIR=$(abspath $(ECO_DIR)/reports) SLACK_MODE=$(word 1,$(subst _, ,$*)) SLACK_CORNER=$(word 2,$(subst _, ,$*)))

$(ECO_DIR)/reports/eco_table.tsv: $(foreach when,before after,$(foreach corner,ss ff,$(ECO_DIR)/reports/gates_$(when)_$(corner).tsv)) scripts/eco_table.py
	python3 scripts/eco_table.py $(ECO_DIR)/plan.tsv --out $@ \
	  $(foreach when,before after,$(foreach corner,ss ff,--$(when)-$(corner) $(ECO_DIR)/reports/gates_$(when)_$(corner).tsv))

eco-timing: $(ECO_DIR)/reports/eco_table.tsv $(foreach check,$(SLACK_CHECKS),$(ECO_DIR)/reports/slack_$(check)_signoff.tsv)
	for check in $(SLACK_CHECKS); do \
	  awk -F'\t' -v check=$$check 'NR > 1 && !seen[$$3]++ {printf "eco: %s %s worst %s ps at %s\n", check, $$3, $$5, $$6; if ($$5 < 0) bad = 1} END {exit bad}' \
	    $(ECO_DIR)/reports/slack_$${check}_signoff.tsv || exit 1; \
	done

eco: $(ECO_DIR)/bsdet.gds eco-timing

# The flow's own layout, timed the same way, and the comparison of a
# layout's worst endpoints with a sign-off run's timing of it, which must
# agree within 2 ps (design review, R9-1). The comparison then runs once on
# a bad input, which it must fail.
.PHONY: slack slack-check
$(LAYOUT_DIR)/extract.sha256: $(FINAL_DEF) FORCE
	$(call stamp,$@,$(FINAL_DEF) flow/settings.tcl flow/extract.tcl,)

$(LAYOUT_DIR)/final.spef: $(LAYOUT_DIR)/extract.sha256
	$(call extraction,$(FINAL_DEF),$@)

$(LAYOUT_DIR)/reports/slack_%_signoff.tsv: $(LAYOUT_DIR)/final.spef $(FINAL_DEF) $(LAYOUT_COMMON) flow/endpoint_slack.tcl $(SDC_FILES) $(SHIFT_SDC) $(TIMING_HOOK)
	$(call view_session,flow/endpoint_slack.tcl,$(LAYOUT_DIR)/reports/slack_$*.log,SLACK_MODE=$(word 1,$(subst _, ,$*)) SLACK_CORNER=$(word 2,$(subst _, ,$*)))

SLACK_LISTS := $(foreach check,$(SLACK_CHECKS),$(RESULT_DIR)/reports/slack_$(check)_signoff.tsv)
SLACK_SIGNOFF ?= $(REVISION_BUILD)/signoff/timing

slack: $(SLACK_LISTS)

slack-check: $(SLACK_LISTS)
	mkdir -p $(CHECK_DIR)
	python3 scripts/compare_slack.py --signoff $(SLACK_SIGNOFF) $(SLACK_LISTS) | tee $(CHECK_DIR)/slack_check.txt
	! python3 scripts/compare_slack.py --signoff tests/cases/bad_correlation/signoff tests/cases/bad_correlation/slack_func_ss_signoff.tsv \
	  tests/cases/bad_correlation/slack_func_ff_signoff.tsv > $(CHECK_DIR)/bad_correlation.txt
	grep 'FAIL' $(CHECK_DIR)/bad_correlation.txt
	grep -q 'FAIL func ss setup: u_ingest.u_core.stage_words\[89\].* apart$$' $(CHECK_DIR)/bad_correlation.txt
	grep -q 'FAIL func ss setup: u_search.held\[3\]\[856\].* is missing from sign-off' $(CHECK_DIR)/bad_correlation.txt
	grep -q 'FAIL func ss setup: u_ingest.u_core.stage_words\[56\].* is missing from the flow' $(CHECK_DIR)/bad_correlation.txt
	grep -q "slack 'n/a' is no number" $(CHECK_DIR)/bad_correlation.txt
	grep -q '^SLACK FAIL' $(CHECK_DIR)/bad_correlation.txt

# The base's change comes first in this make, so that the strip's, in a
# make of its own, finds the release worktree built and never races it.
eco-both: $(if $(filter bsdet,$(REVISION)),eco)
	$(MAKE) REVISION=bsdet_strip eco

# picture of the placed block, by OpenROAD, which reads the DEF
$(LAYOUT_DIR)/picture.sha256: $(PLACED_DEF) FORCE
	$(call stamp,$@,$(PLACED_DEF) flow/settings.tcl flow/picture.tcl,)

$(LAYOUT_DIR)/picture.done: $(LAYOUT_DIR)/picture.sha256
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(LAYOUT_DIR)/picture.log
	touch $@

picture: $(LAYOUT_DIR)/picture.done

# the sign-off's early check of constraints and taps
EARLY_INPUT ?= $(PLACED_DEF)

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(REVISION_BUILD)/signoff-early

# equivalence of the flow's last netlist with the RTL
# The netlist is the one after scan swap and stitching, clock trees and the
# timing repair on the routed design. Its copy and the reference lose the
# scan outputs, which the RTL ties low and the stitching joins to the chains,
# and the scan enable is held low. The synthesis stages guide the search.
# The cells outside the claim, those on the scan paths alone, are listed in
# outside.tsv. The same proof runs once on a copy with one gate swapped,
# where it must find the difference (exit 1).
EQUIV_DIR := $(REVISION_BUILD)/equiv
EQUIV_BAD_DIR := $(REVISION_BUILD)/equiv-bad
EQUIV_NETLIST ?= $(FINAL_NETLIST)
SCAN_ENABLE = $(shell tclsh <<< 'source flow/settings.tcl; puts $$scan_enable_port')
SCAN_OUTPUTS = $(shell tclsh <<< 'source flow/settings.tcl; puts $$scan_out_port')
STRIP_SCAN = python3 scripts/strip_ports.py $(1) $(2) --top $(TOP) $(foreach port,$(SCAN_OUTPUTS),--port $(port))

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) $(NETLIST) FORCE
	$(call stamp,$@,design.json $(RTL) $(EQUIV_NETLIST) $(NETLIST) flow/settings.tcl scripts/strip_ports.py scripts/equiv_coverage.py tools/tools.mk,$(EQUIV_VERSION) $(SYNTH_VERSION))

$(EQUIV_DIR)/equiv.pass: $(EQUIV_DIR)/inputs.sha256
	$(call STRIP_SCAN,$(EQUIV_NETLIST),$(EQUIV_DIR)/netlist.v)
	$(call prove,$(EQUIV_DIR)/run,$(TOP),$(EQUIV_DIR)/netlist.v,$(SYNTH_DIR)/stages,$(RTL),$(CLOCKS),$(RESETS),$(SCAN_ENABLE):0,$(SCAN_OUTPUTS))
	python3 scripts/equiv_coverage.py $(EQUIV_NETLIST) --top $(TOP) $(foreach port,$(SCAN_OUTPUTS),--removed $(port)) --report $(EQUIV_DIR)/outside.tsv
	touch $@

equiv: $(EQUIV_DIR)/equiv.pass

$(EQUIV_BAD_DIR)/inputs.sha256: $(EQUIV_DIR)/inputs.sha256 FORCE
	$(call stamp,$@,$(EQUIV_DIR)/inputs.sha256 tests/cases/bad_equiv/swap_gate.py,)

$(EQUIV_BAD_DIR)/refuted: $(EQUIV_BAD_DIR)/inputs.sha256
	python3 tests/cases/bad_equiv/swap_gate.py $(EQUIV_NETLIST) $(EQUIV_BAD_DIR)/swapped.v
	$(call STRIP_SCAN,$(EQUIV_BAD_DIR)/swapped.v,$(EQUIV_BAD_DIR)/netlist.v)
	$(call prove,$(EQUIV_BAD_DIR)/run,$(TOP),$(EQUIV_BAD_DIR)/netlist.v,$(SYNTH_DIR)/stages,$(RTL),$(CLOCKS),$(RESETS),$(SCAN_ENABLE):0,$(SCAN_OUTPUTS),1)
	touch $@

equiv-bad: $(EQUIV_BAD_DIR)/refuted

# the project's own checks
UNIT_TESTS := $(sort $(wildcard tb/unit/*/run.sh))
CHECK_DIR := $(REVISION_BUILD)/checks

# spare cells: each kind as kind=master:count in an island, the tie, and the
# reach in um from every register and macro signal pin to a spare of each kind
SPARE_KINDS := nand2=NAND2x1_ASAP7_75t_L:2 nor2=NOR2x1_ASAP7_75t_L:2 inv=INVx2_ASAP7_75t_L:2 \
  ao22=AO22x1_ASAP7_75t_L:1 xor2=XOR2x1_ASAP7_75t_L:1 flop=SDFHx1_ASAP7_75t_L:1 \
  nand2_slvt=NAND2x1_ASAP7_75t_SL:1 nor2_slvt=NOR2x1_ASAP7_75t_SL:1 inv_slvt=INVx2_ASAP7_75t_SL:1
SPARE_TIE := TIELOx1_ASAP7_75t_R
SPARE_DISTANCE ?= 30
SPARE_PLAN = $(foreach kind,$(SPARE_KINDS),--kind $(kind)) --tie $(SPARE_TIE) \
  $(foreach lef,$(shell tclsh <<< 'source flow/settings.tcl; puts $$cell_lefs'),--lef $(lef)) \
  $(foreach lef,$(shell tclsh <<< 'source flow/settings.tcl; puts $$macro_lefs'),--macro-lef $(lef))

model-test:
	python3 model/test_model.py

unit-tests:
	for test in $(UNIT_TESTS); do \
	  name=$$(basename $$(dirname $$test)); \
	  echo "unit test $$name"; \
	  UNIT_BUILD=$(BUILD)/unit/$$name LANES_OUT=$(BUILD)/unit/lanes bash $$test || exit 1; \
	done

lanes-check:
	scripts/check_lanes.sh

# floorplan, scan, clock, flow and threshold-voltage checks on the routed
# layout; each also runs once on a bad input, which must fail
# The reset simulation of the routed netlist takes its bad inputs in reset-x.
layout-checks: $(FINAL_GDS) $(RESULT_GDS) $(RESET_DIR)/cells.v
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_floorplan.py $(PLACED_DEF) --floorplan $(LAYOUT_DIR)/1_floorplan.def
	! python3 scripts/check_floorplan.py tests/cases/bad_floorplan/bsdet.def --floorplan tests/cases/bad_floorplan/bsdet.def --settings tests/cases/bad_floorplan/settings.tcl > $(CHECK_DIR)/bad_floorplan.txt
	for dir in $(sort $(LAYOUT_DIR) $(RESULT_DIR)); do python3 scripts/check_scan.py $$dir/final.v $$dir/scan_chains.txt || exit 1; done
	python3 tests/cases/bad_scan/break_link.py $(RESULT_NETLIST) $(RESULT_DIR)/scan_chains.txt $(CHECK_DIR)/broken_scan.v
	! python3 scripts/check_scan.py $(CHECK_DIR)/broken_scan.v $(RESULT_DIR)/scan_chains.txt > $(CHECK_DIR)/bad_scan.txt
	python3 scripts/check_flow.py $(LAYOUT_DIR)/7_route.log $(LAYOUT_DIR)/8_route_repair.log
	! python3 scripts/check_flow.py tests/cases/bad_flow/route.txt tests/cases/bad_flow/route_repair.txt --pending /dev/null > $(CHECK_DIR)/bad_flow.txt
	grep -q '^FAIL flow_route_overflow' $(CHECK_DIR)/bad_flow.txt
	python3 scripts/check_vt.py $(NETLIST)
	for netlist in $(sort $(FINAL_NETLIST) $(RESULT_NETLIST)); do python3 scripts/check_vt.py $$netlist || exit 1; done
	! python3 scripts/check_vt.py tests/cases/bad_vt/bsdet.v > $(CHECK_DIR)/bad_vt.txt
	grep -q '^FAIL SLVT share' $(CHECK_DIR)/bad_vt.txt
	$(call reset_simulate,reset_tb,$(RESET_DIR)/cells.v $(MACRO_MODELS) $(RESULT_NETLIST) $(RESET_BENCH),$(CLOCK_PERIODS),$(CHECK_DIR)/reset_final.log)

# overflow stop of the route stage
# With a 15% M6 reserve in the router's model (seven of the nine tracks of a
# gcell over the macros), the current global-route database leaves gcell
# edges over capacity in every net order, and the route stage must stop
# before detailed routing.
.PHONY: overflow-bad
overflow-bad: $(GLOBAL_ROUTE_DB)
	rm -rf $(CHECK_DIR)/bad_overflow
	mkdir -p $(CHECK_DIR)/bad_overflow
	ln -s $(abspath $(GLOBAL_ROUTE_DB)) $(CHECK_DIR)/bad_overflow/6_global_route.odb
	$(call layout_stage_stops,flow/route.tcl,$(CHECK_DIR)/bad_overflow/7_route.log,LAYOUT_DIR=$(CHECK_DIR)/bad_overflow ROUTER_M6_ADJUSTMENT=0.15)
	grep 'gcell edges over capacity' $(CHECK_DIR)/bad_overflow/7_route.log
	grep -q 'gcell edges over capacity after 6 net orders' $(CHECK_DIR)/bad_overflow/7_route.log

# insertion delay and skew of the core tree with the macros' clock pins
clock-check: export CLOCK_DB = $(abspath $(RESULT_ODB))
clock-check: export CLOCK_ESTIMATE = extraction
clock-check: export CLOCK_ARRIVALS = $(abspath $(RESULT_DIR)/reports/clock_arrivals.tsv)
clock-check: $(RESULT_DEF)
	mkdir -p $(CHECK_DIR)
	$(call layout_stage,flow/clock_arrivals.tcl,$(CHECK_DIR)/clock_arrivals.log)
	python3 scripts/check_clock.py $(RESULT_DIR)/reports/clock_arrivals.tsv
	! python3 scripts/check_clock.py $(RESULT_DIR)/reports/clock_arrivals.tsv --skew-limit 1 > $(CHECK_DIR)/bad_clock.txt

# spare islands of the routed layout and their reach from the registers
# Both bad cases are judged at 30 um, the reach that their faults are drawn
# for, whatever SPARE_DISTANCE is. The second is a metal-only change that
# leaves a register without a free flop within twice the reach.
.PHONY: spare-check
spare-check: $(RESULT_DEF)
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_spares.py $(RESULT_DEF) $(SPARE_PLAN) --distance $(SPARE_DISTANCE) --islands $(CHECK_DIR)/spare_islands.tsv --use $(CHECK_DIR)/spare_use.tsv
	! python3 scripts/check_spares.py tests/cases/bad_spares/bsdet.def $(SPARE_PLAN) --distance 30 > $(CHECK_DIR)/bad_spares.txt
	grep '^FAIL' $(CHECK_DIR)/bad_spares.txt
	grep -q '^FAIL island 002 content: flop 0 of 1$$' $(CHECK_DIR)/bad_spares.txt
	grep -q '^FAIL register reach xor2: 1 of ' $(CHECK_DIR)/bad_spares.txt
	grep -q '^FAIL macro pin reach flop: ' $(CHECK_DIR)/bad_spares.txt
	grep -q '^SPARES FAIL$$' $(CHECK_DIR)/bad_spares.txt
	! python3 scripts/check_spares.py tests/cases/bad_spares_used/bsdet.def $(SPARE_PLAN) --distance 30 > $(CHECK_DIR)/bad_spares_used.txt
	grep -E '^(FAIL|WARN)' $(CHECK_DIR)/bad_spares_used.txt
	grep -qF 'FAIL register u_search.flip_done$$_SDFF_PP0_: no free flop within 30 um' $(CHECK_DIR)/bad_spares_used.txt
	grep -q '^WARN spare spare_001_flop_0 partly connected: ' $(CHECK_DIR)/bad_spares_used.txt
	! grep -q '^FAIL register reach ' $(CHECK_DIR)/bad_spares_used.txt
	grep -q '^SPARES FAIL$$' $(CHECK_DIR)/bad_spares_used.txt

# hand-off views of the routed design
# Each corner's timing view comes from a session of its own, and the check
# then runs once on the bad views of tests/cases, which it must fail.
VIEWS_DIR := $(REVISION_BUILD)/views
VIEWS_WORK := $(REVISION_BUILD)/views_work
export VIEWS_DIR VIEWS_WORK SHIFT_SDC
FINAL_ODB := $(LAYOUT_DIR)/final.odb
VIEW_LAYOUT := LAYOUT_DIR=$(abspath $(RESULT_DIR))
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEWS := $(addprefix $(VIEWS_DIR)/bsdet,.gds .lef .v _pins.csv) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/bsdet_$(corner).lib $(VIEWS_DIR)/bsdet_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/bsdet_$(mode).sdc)
VIEW_INPUTS := $(RESULT_ODB) $(RESULT_DEF) $(RESULT_NETLIST) $(RESULT_GDS) $(SDC_FILES) $(SHIFT_SDC) \
  $(LAYOUT_COMMON) flow/views_settings.tcl flow/abstract.tcl flow/timing_view.tcl flow/mode_sdc.tcl \
  scripts/pin_order.py

$(VIEWS_WORK)/inputs.sha256: $(RESULT_GDS) FORCE
	$(call stamp,$@,$(VIEW_INPUTS),$(LAYOUT_VERSION) $(VIEWS_THREADS))

$(VIEWS_DIR)/bsdet.gds: $(VIEWS_WORK)/inputs.sha256
	mkdir -p $(VIEWS_DIR)
	cp $(RESULT_GDS) $@

$(VIEWS_DIR)/bsdet.v: $(VIEWS_WORK)/inputs.sha256
	mkdir -p $(VIEWS_DIR)
	cp $(RESULT_NETLIST) $@

$(VIEWS_DIR)/bsdet_pins.csv: $(VIEWS_WORK)/inputs.sha256
	mkdir -p $(VIEWS_DIR)
	python3 scripts/pin_order.py $(RESULT_DEF) $@

$(VIEWS_DIR)/bsdet.lef: $(VIEWS_WORK)/inputs.sha256
	$(call view_session,flow/abstract.tcl,$(VIEWS_WORK)/abstract.log,$(VIEW_LAYOUT))

$(VIEWS_DIR)/bsdet_%.lib $(VIEWS_DIR)/bsdet_%.spef: $(VIEWS_WORK)/inputs.sha256
	$(call view_session,flow/timing_view.tcl,$(VIEWS_WORK)/timing_$*.log,$(VIEW_LAYOUT) VIEW_CORNER=$*)

$(VIEWS_DIR)/bsdet_%.sdc: $(VIEWS_WORK)/inputs.sha256
	$(call view_session,flow/mode_sdc.tcl,$(VIEWS_WORK)/sdc_$*.log,$(VIEW_LAYOUT) VIEW_MODE=$*)

views: $(VIEWS)
	python3 scripts/check_views.py $(VIEWS_DIR) --def $(RESULT_DEF) --gds $(RESULT_GDS) --netlist $(RESULT_NETLIST)
	rm -rf $(CHECK_DIR)/bad_views
	mkdir -p $(CHECK_DIR)/bad_views
	ln -s $(abspath $(VIEWS)) $(CHECK_DIR)/bad_views/
	cp --remove-destination tests/cases/bad_views/* $(CHECK_DIR)/bad_views/
	! python3 scripts/check_views.py $(CHECK_DIR)/bad_views --def $(RESULT_DEF) --gds $(RESULT_GDS) --netlist $(RESULT_NETLIST) > $(CHECK_DIR)/bad_views.txt
	grep '^FAIL' $(CHECK_DIR)/bad_views.txt
	grep -q '^FAIL bsdet.lef size' $(CHECK_DIR)/bad_views.txt
	grep -q '^FAIL bsdet_ff.lib not empty' $(CHECK_DIR)/bad_views.txt
	grep -q '^FAIL bsdet.v equals ' $(CHECK_DIR)/bad_views.txt

# timing models against the routed design
# At SS and FF the routed design with its SPEF and the model in its place
# are timed port by port, each in a session of its own, and each model
# figure must lie within a few ps of the flat one. The comparison then runs
# once on a copy of the SS model with one setup arc shifted, which it must
# fail.
.PHONY: liberty-check
PORT_TIMING_DIR := $(VIEWS_WORK)/port_timing
BAD_LIBERTY_DIR := $(PORT_TIMING_DIR)/bad
LIBERTY_CHECK_CORNERS := ss ff

$(PORT_TIMING_DIR)/flat_%.tsv: $(VIEWS_DIR)/bsdet_%.spef flow/port_timing.tcl
	$(call view_session,flow/port_timing.tcl,$(PORT_TIMING_DIR)/flat_$*.log,$(VIEW_LAYOUT) VIEW_CORNER=$*)

$(PORT_TIMING_DIR)/model_%.tsv: $(VIEWS_DIR)/bsdet_%.lib $(VIEWS_DIR)/bsdet.lef $(VIEWS_DIR)/bsdet_func.sdc flow/port_timing.tcl
	$(call view_session,flow/port_timing.tcl,$(PORT_TIMING_DIR)/model_$*.log,$(VIEW_LAYOUT) VIEW_CORNER=$* PORT_TIMING_MODEL=$(abspath $<))

liberty-check: $(foreach corner,$(LIBERTY_CHECK_CORNERS),$(PORT_TIMING_DIR)/flat_$(corner).tsv $(PORT_TIMING_DIR)/model_$(corner).tsv)
	mkdir -p $(CHECK_DIR) $(BAD_LIBERTY_DIR)
	status=0; \
	for corner in $(LIBERTY_CHECK_CORNERS); do \
	  python3 scripts/compare_port_timing.py $(PORT_TIMING_DIR)/flat_$$corner.tsv $(PORT_TIMING_DIR)/model_$$corner.tsv \
	    --corner $$corner --report $(CHECK_DIR)/liberty_$$corner.tsv || status=1; \
	done; \
	exit $$status
	python3 tests/cases/bad_liberty/shift_arc.py $(VIEWS_DIR)/bsdet_ss.lib $(BAD_LIBERTY_DIR)/bsdet_ss.lib
	$(call view_session,flow/port_timing.tcl,$(BAD_LIBERTY_DIR)/model_ss.log,$(VIEW_LAYOUT) VIEW_CORNER=ss PORT_TIMING_MODEL=$(abspath $(BAD_LIBERTY_DIR))/bsdet_ss.lib PORT_TIMING_DIR=$(abspath $(BAD_LIBERTY_DIR)))
	! python3 scripts/compare_port_timing.py $(PORT_TIMING_DIR)/flat_ss.tsv $(BAD_LIBERTY_DIR)/model_ss.tsv --corner ss > $(CHECK_DIR)/bad_liberty.txt
	grep '^FAIL' $(CHECK_DIR)/bad_liberty.txt
	grep -q '^FAIL load_data\[0\] setup ' $(CHECK_DIR)/bad_liberty.txt

# hand-off copies of the views
# handoff copies the LEF, the Liberty models, the pin order and the SDC of
# each mode from the checked views into handoff/REVISION, which is
# committed, writes a README there that names their generators and the
# commit, and then requires every copy to equal its view. handoff-check does
# the comparison alone, and runs it once on a copy with a stale pin order,
# which it must fail.
.PHONY: handoff handoff-check
HANDOFF_DIR := handoff/$(REVISION)
HANDOFF_FILES := bsdet.lef $(foreach corner,$(VIEW_CORNERS),bsdet_$(corner).lib) bsdet_pins.csv \
  $(foreach mode,$(VIEW_MODES),bsdet_$(mode).sdc)

handoff: views
	python3 scripts/handoff.py copy $(VIEWS_DIR) $(HANDOFF_DIR) $(HANDOFF_FILES) --revision $(REVISION) --def $(RESULT_DEF)

handoff-check: $(addprefix $(VIEWS_DIR)/,$(HANDOFF_FILES))
	python3 scripts/handoff.py check $(VIEWS_DIR) $(HANDOFF_DIR) $(HANDOFF_FILES)
	rm -rf $(CHECK_DIR)/bad_handoff
	mkdir -p $(CHECK_DIR)/bad_handoff
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES) README.rst) $(CHECK_DIR)/bad_handoff/
	cp --remove-destination tests/cases/bad_handoff/* $(CHECK_DIR)/bad_handoff/
	! python3 scripts/handoff.py check $(VIEWS_DIR) $(CHECK_DIR)/bad_handoff $(HANDOFF_FILES) > $(CHECK_DIR)/bad_handoff.txt
	grep '^FAIL' $(CHECK_DIR)/bad_handoff.txt
	grep -q '^FAIL bsdet_pins.csv equals ' $(CHECK_DIR)/bad_handoff.txt

# feed points of the drop analysis, from the grid settings of the revision
FEED_TOML := signoff/$(REVISION).feed.toml

$(FEED_TOML): flow/settings.tcl scripts/feed_points.py
	python3 scripts/feed_points.py flow/settings.tcl $@

feed-check:
	mkdir -p $(CHECK_DIR)
	python3 scripts/feed_points.py flow/settings.tcl $(CHECK_DIR)/$(REVISION).feed.toml
	cmp $(CHECK_DIR)/$(REVISION).feed.toml $(FEED_TOML)
	! python3 scripts/feed_points.py tests/cases/bad_feed/settings.tcl $(CHECK_DIR)/bad_feed.toml 2> $(CHECK_DIR)/bad_feed.txt

# hold buffers of the routed design by class of path, with their area and
# leakage
# The report measures the layout's results as they stand and has no
# prerequisite, so that it never starts a layout stage. The scan pairs'
# skew comes from the arrival table of clock-check when there is one, and
# the strip's buffers are also held against the base's netlist.
.PHONY: hold-report
HOLD_ARRIVALS := $(RESULT_DIR)/reports/clock_arrivals.tsv

hold-report:
	mkdir -p $(CHECK_DIR)
	python3 scripts/hold_buffers.py $(RESULT_NETLIST) $(RESULT_DEF) --revision $(REVISION) \
	  --chains $(RESULT_DIR)/scan_chains.txt $(if $(wildcard $(HOLD_ARRIVALS)),--arrivals $(HOLD_ARRIVALS)) \
	  $(if $(filter bsdet_strip,$(REVISION)),--base $(BASE_RESULT_DIR)/final.v) --report $(CHECK_DIR)/hold_buffers.txt

# The strip revision, from the base's routed design, and the comparison of
# the two revisions' pins. West, east and south pins must stay and the north
# pins come down by the band. The comparison then runs once on a copy of the
# strip's DEF with three faults, and must fail on each of the four pins that
# the copy moves.
STRIP_FINAL_DEF := $(STRIP_RESULT_DIR)/final.def
BASE_FINAL_DEF := $(BASE_RESULT_DIR)/final.def

strip: gds
	$(MAKE) REVISION=bsdet_strip gds

pins-check: $(if $(filter eco,$(LAYOUT_SOURCE)),eco-both,strip)
	mkdir -p $(CHECK_DIR)
	python3 scripts/compare_pins.py $(BASE_FINAL_DEF) $(STRIP_FINAL_DEF) --report $(CHECK_DIR)/pins.txt
	python3 tests/cases/bad_pins/break_pins.py $(STRIP_FINAL_DEF) $(CHECK_DIR)/bad_pins.def
	! python3 scripts/compare_pins.py $(BASE_FINAL_DEF) $(CHECK_DIR)/bad_pins.def > $(CHECK_DIR)/bad_pins.txt
	grep '^FAIL' $(CHECK_DIR)/bad_pins.txt
	grep -q '^FAIL beam_tdata\[3\] west y ' $(CHECK_DIR)/bad_pins.txt
	grep -q '^FAIL load_data\[60\] north moved down by ' $(CHECK_DIR)/bad_pins.txt
	grep -q '^FAIL reg_wdata\[24\] south .*, order ' $(CHECK_DIR)/bad_pins.txt
	grep -q '^FAIL reg_wdata\[25\] south .*, order ' $(CHECK_DIR)/bad_pins.txt
	grep -q '^PINS FAIL$$' $(CHECK_DIR)/bad_pins.txt
	rm $(CHECK_DIR)/bad_pins.def

# the strip revision's flow and checks in CI
strip-ci: strip $(RESULT_TARGET) pins-check
	$(MAKE) REVISION=bsdet_strip equiv layout-checks clock-check spare-check feed-check early views handoff-check

# the whole sign-off of one revision, after its layout and the project's own checks
SIGNOFF_JOBS ?= 6

SIGNOFF_FLAGS ?=

signoff-revision: gds equiv reset-x $(RESULT_TARGET) layout-checks clock-check spare-check feed-check views handoff-check liberty-check
	/usr/bin/time -v -o $(REVISION_BUILD)/signoff-time.txt signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(REVISION_BUILD)/signoff
	grep -E 'Elapsed|Maximum resident' $(REVISION_BUILD)/signoff-time.txt
	$(MAKE) slack-check

# both revisions, one whole sign-off at a time
signoff:
	$(MAKE) REVISION=bsdet signoff-revision
	$(MAKE) REVISION=bsdet_strip signoff-revision
	$(MAKE) pins-check

# what every landing runs
ci: lint model-test unit-tests lanes-check feed-check sim bench reset-x gds equiv equiv-bad layout-checks overflow-bad clock-check spare-check early views handoff-check strip-ci

clean:
	rm -rf $(SYNTH_DIR) $(LINT_DIR) $(SIM_DIR) $(RESET_DIR) $(EQUIV_DIR) $(EQUIV_BAD_DIR) $(LAYOUT_DIR) $(BUILD)/signoff-bench $(BUILD)/signoff-early $(VIEWS_DIR) $(VIEWS_WORK)
