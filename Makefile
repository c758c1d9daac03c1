include tools/tools.mk

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

TILE := ste_tile
TOP := latite_ste
TILE_DIR := build/$(TILE)
TOP_DIR := build/$(TOP)
STAMP_DIR := build/stamps

# threads a layout session of each level, fixed so that runs repeat
threads_$(TILE) := 8
threads_$(TOP) := 4

design_file = $(if $(filter $(TOP),$(1)),design.json,designs/$(1).json)
rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_file,$(1)))
FLOW_LIB := $(wildcard flow/lib/*.tcl)
constraints = $(wildcard constraints/$(1)/*.sdc)

.PHONY: all synth synth-tile synth-top flow-tile flow-top views-tile \
        floorplan-tile pdn-tile place-tile cts-tile route-tile final-tile \
        floorplan-top pdn-top place-top cts-top route-top final-top \
        bench model-test lock-tile lock-top mutants-tile mutants-top flow-check-tile flow-check-top flow-check-bad \
        gds-tile gds-top early early-tile early-top \
        equiv equiv-tile equiv-top floorplan-check clamp-check clamp-check-ci clamp-check-bad xprop xprop-netlist \
        bumps-check signoff signoff-tile signoff-top scan-shift targets flat-timing loss-order ir-maps own-checks handoff ci clean FORCE

all: flow-top

# Content stamps. A stamp holds the hashes of a target's inputs and is rewritten only when one of them
# changes, so that a file that is touched but not changed redoes nothing. Targets depend on their stamp.
write_stamp = $(call write_stamp_of,$(filter-out FORCE,$^))
write_stamp_of = @mkdir -p $(@D); sha256sum $(1) > $@.$$$$; \
  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

FORCE:

# A stage that failed is not run again on the same inputs unless RETRY is set, so that later steps of
# one run do not repeat a long failure.
check_failed = @if [ -z "$(RETRY)" ] && cmp -s $< $<.failed; then \
  echo "$@ failed before on the same inputs (RETRY=1 runs it again)"; exit 1; fi
mark_failed = { cp $< $<.failed; exit 1; }

# synthesis
synth: synth-tile synth-top
synth-tile: $(TILE_DIR)/1_synth.v
synth-top: $(TOP_DIR)/1_synth.v

define synth_rule
$(STAMP_DIR)/$(1)/synth: tools/synth.tcl $(call design_file,$(1)) $(call rtl_files,$(1)) $(call constraints,$(1)) FORCE
	$$(write_stamp)

build/$(1)/1_synth.v: $(STAMP_DIR)/$(1)/synth
	$$(check_failed)
	mkdir -p build/$(1)
	$$(call synthesize,$(1)) > build/$(1)/synth.log 2>&1 || { tail -20 build/$(1)/synth.log; $$(mark_failed); }
	cat build/$(1)/synth_size.txt
endef

$(eval $(call synth_rule,$(TILE)))
$(eval $(call synth_rule,$(TOP)))

# layout stages, one script each; a level runs as far as its scripts go
STAGES := floorplan pdn place cts route eco final
stage_file_floorplan := 2_1_floorplan
stage_file_pdn := 2_floorplan
stage_file_place := 3_place
stage_file_cts := 4_cts
stage_file_route := 5_route
stage_file_eco := 5_3_eco
stage_file_final := 6_final

present_stages = $(foreach stage,$(STAGES),$(if $(wildcard flow/$(1)/$(stage).tcl),$(stage)))
last_stage = $(lastword $(call present_stages,$(1)))
last_odb = $(if $(call last_stage,$(1)),build/$(1)/$(stage_file_$(call last_stage,$(1))).odb,build/$(1)/1_synth.v)

# Equivalence takes the last netlist that the flow has written, so that it still judges a level whose
# flow stops early. Before any is written it asks for the first.
netlist_stages = $(foreach stage,$(filter place cts route eco final,$(call present_stages,$(1))),$(if $(shell grep -l write_verilog flow/$(1)/$(stage).tcl),$(stage)))
last_written = $(firstword $(lastword $(wildcard $(1))) $(firstword $(1)))
layout_netlist = $(if $(call netlist_stages,$(1)),$(call last_written,$(foreach stage,$(call netlist_stages,$(1)),build/$(1)/$(stage_file_$(stage)).v)))
placed_def = $(if $(wildcard flow/$(1)/place.tcl),build/$(1)/3_place.def,missing-flow/$(1)/place.tcl)

# rule for one stage: level, stage, input, more inputs
define stage_rule
$(STAMP_DIR)/$(1)/$(2): $(3) flow/$(1)/$(2).tcl flow/$(1)/settings.tcl $(FLOW_LIB) $(call constraints,$(1)) $(4) FORCE
	$$(write_stamp)

build/$(1)/$(stage_file_$(2)).odb: $(STAMP_DIR)/$(1)/$(2)
	$$(check_failed)
	LEVEL=$(1) $(if $(filter %.v,$(3)),NETLIST,IN)=$(3) SDC=constraints/$(1)/func.sdc \
	  $$(call place_and_route,flow/$(1)/$(2).tcl,build/$(1)/$(stage_file_$(2)).log,$(threads_$(1))) > /dev/null \
	  || { tail -30 build/$(1)/$(stage_file_$(2)).log; $$(mark_failed); }

build/$(1)/$(stage_file_$(2)).def build/$(1)/$(stage_file_$(2)).v: build/$(1)/$(stage_file_$(2)).odb ;
endef

define level_rules
$(eval $(1)_input := build/$(1)/1_synth.v)
$(foreach stage,$(call present_stages,$(1)),$(eval $(call stage_rule,$(1),$(stage),$($(1)_input),$(2)))$(eval $(1)_input := build/$(1)/$(stage_file_$(stage)).odb))
endef

TILE_VIEWS := $(TILE_DIR)/$(TILE).lef $(TILE_DIR)/$(TILE)_ss.lib $(TILE_DIR)/$(TILE)_tt.lib $(TILE_DIR)/$(TILE)_ff.lib \
  $(TILE_DIR)/$(TILE)_clock_ss.tcl $(TILE_DIR)/$(TILE)_clock_tt.tcl $(TILE_DIR)/$(TILE)_clock_ff.tcl

$(call level_rules,$(TILE),)
$(call level_rules,$(TOP),$(TILE_VIEWS))
# procs that the top's clock tree and ECO stages read
$(STAMP_DIR)/$(TOP)/cts $(STAMP_DIR)/$(TOP)/route $(STAMP_DIR)/$(TOP)/eco: flow/$(TOP)/clock_leaves.tcl

flow-tile: $(call last_odb,$(TILE))
flow-top: $(call last_odb,$(TOP))

stage_target = $(if $(wildcard flow/$(1)/$(2).tcl),build/$(1)/$(stage_file_$(2)).odb,missing-flow/$(1)/$(2).tcl)
floorplan-tile: $(call stage_target,$(TILE),pdn)
pdn-tile: $(call stage_target,$(TILE),pdn)
place-tile: $(call stage_target,$(TILE),place)
cts-tile: $(call stage_target,$(TILE),cts)
route-tile: $(call stage_target,$(TILE),route)
final-tile: $(call stage_target,$(TILE),final)
floorplan-top: $(call stage_target,$(TOP),pdn)
pdn-top: $(call stage_target,$(TOP),pdn)
place-top: $(call stage_target,$(TOP),place)
cts-top: $(call stage_target,$(TOP),cts)
route-top: $(call stage_target,$(TOP),route)
final-top: $(call stage_target,$(TOP),final)

# The top's ECO stage times the routed wires as sign-off extracts them: sign-off's parasitics check
# runs on the routed database, and flow/latite_ste/eco.tcl reads the SPEF of each corner.
TOP_RC := $(TOP_DIR)/5_2_signoff_rc
$(STAMP_DIR)/$(TOP)/signoff_rc: $(TOP_DIR)/5_route.def $(TILE_VIEWS) signoff/$(TOP).toml signoff/$(TOP).limits.toml FORCE
	$(write_stamp)
$(TOP_RC)/parasitics/SS.spef: $(STAMP_DIR)/$(TOP)/signoff_rc
	$(SIGNOFF) run signoff/$(TOP).toml -j 8 -D top_def=$(TOP_DIR)/5_route.def --only parasitics --out $(TOP_RC) \
	  > $(TOP_DIR)/5_2_signoff_rc.log 2>&1 || { tail -20 $(TOP_DIR)/5_2_signoff_rc.log; exit 1; }
	test -s $(TOP_RC)/parasitics/FF.spef
$(TOP_RC)/parasitics/FF.spef: $(TOP_RC)/parasitics/SS.spef ;
$(STAMP_DIR)/$(TOP)/eco: $(TOP_RC)/parasitics/SS.spef $(TOP_RC)/parasitics/FF.spef

missing-flow/%:
	@echo "no layout script or output for $*"; exit 1

# tile abstract and timing views, one session a corner
views-tile: $(TILE_VIEWS)

$(STAMP_DIR)/$(TILE)/views: $(call last_odb,$(TILE)) flow/$(TILE)/views.tcl flow/$(TILE)/settings.tcl $(FLOW_LIB) \
    $(call constraints,$(TILE)) FORCE
	$(write_stamp)

$(TILE_VIEWS) &: $(STAMP_DIR)/$(TILE)/views
	$(check_failed)
	for corner in SS TT FF; do \
	  LEVEL=$(TILE) IN=$(call last_odb,$(TILE)) SDC=constraints/$(TILE)/func.sdc CORNER=$$corner \
	    $(call place_and_route,flow/$(TILE)/views.tcl,$(TILE_DIR)/views_$$corner.log) > /dev/null \
	    || { tail -30 $(TILE_DIR)/views_$$corner.log; $(mark_failed); }; \
	done

# testbench on the rtl, every run of the design file
bench:
	$(run_bench)

model-test:
	$(PYTHON) model/test_model.py

# sign-off command, quick groups and early constraints
lock-tile:
	$(SIGNOFF) run signoff/$(TILE).toml -j 4 --only lock,design,bench --out build/signoff/$(TILE).bench
lock-top:
	$(SIGNOFF) run signoff/$(TOP).toml -j 4 --only lock,design,bench --out build/signoff/$(TOP).bench

# mutants and coverage of the bench, one level each
mutants-tile:
	$(SIGNOFF) run signoff/$(TILE).toml -j 4 --only coverage,mutants --out build/signoff/$(TILE).mutants
mutants-top:
	$(SIGNOFF) run signoff/$(TOP).toml -j 4 --only coverage,mutants --out build/signoff/$(TOP).mutants

# a level's flow as far as it goes, held to the open items
FLOW_CASES := build/flow_cases
# the flow check on its bad cases, which must fail with a line that names the miss
flow_case = $(PYTHON) scripts/check_flow.py $(TOP) tests/cases/$(1) tests/cases/$(1)/pending $(2) > $(FLOW_CASES)/$(1).txt; \
  status=$$?; cat $(FLOW_CASES)/$(1).txt; test $$status -eq 1 && grep -qF '$(3)' $(FLOW_CASES)/$(1).txt
flow-check-tile:
	$(MAKE) --no-print-directory flow-tile; status=$$?; \
	  $(PYTHON) scripts/check_flow.py $(TILE) $(TILE_DIR) signoff/pending $$status
flow-check-bad:
	@mkdir -p $(FLOW_CASES)
	$(call flow_case,flow_bad,2,not listed in signoff/pending as flow_latite_ste_route)
	$(call flow_case,flow_eco_bad,0,not listed in signoff/pending as flow_latite_ste_drc)
flow-check-top:
	$(MAKE) --no-print-directory flow-top; status=$$?; \
	  $(PYTHON) scripts/check_flow.py $(TOP) $(TOP_DIR) signoff/pending $$status

early: early-tile early-top
early-tile: $(call placed_def,$(TILE))
	$(SIGNOFF) run signoff/$(TILE).toml -j 4 --early $<
early-top: $(call placed_def,$(TOP)) $(TILE_VIEWS)
	$(SIGNOFF) run signoff/$(TOP).toml -j 4 --early $<

# equivalence with the rtl of the synthesized and of the last netlist of each level
equiv_rule = $(call prove_equal,$(1),$(2),build/$(1)/equiv_$(basename $(notdir $(2))))
equiv: equiv-tile equiv-top
equiv-tile: $(TILE_DIR)/1_synth.v $(call layout_netlist,$(TILE))
	$(foreach netlist,$^,$(call equiv_rule,$(TILE),$(netlist)) &&) true
equiv-top: $(TOP_DIR)/1_synth.v $(call layout_netlist,$(TOP))
	$(foreach netlist,$^,$(call equiv_rule,$(TOP),$(netlist)) &&) true

# floorplan rules on each level's placement
floorplan-check: $(call placed_def,$(TILE)) $(TILE_DIR)/2_floorplan.def $(call placed_def,$(TOP)) $(TOP_DIR)/2_floorplan.def
	LEVEL=$(TILE) DEF=$(call placed_def,$(TILE)) FLOORPLAN_DEF=$(TILE_DIR)/2_floorplan.def \
	  $(call place_and_route,scripts/check_floorplan.tcl,$(TILE_DIR)/floorplan_check.log)
	LEVEL=$(TOP) DEF=$(call placed_def,$(TOP)) FLOORPLAN_DEF=$(TOP_DIR)/2_floorplan.def TILE_LEF=$(TILE_DIR)/$(TILE).lef \
	  $(call place_and_route,scripts/check_floorplan.tcl,$(TOP_DIR)/floorplan_check.log)

# every tile output through a clamp, in the synthesized and in the final netlist, and the power
# intent's isolation signals on the clamps of the synthesized one
clamp-check: $(TOP_DIR)/1_synth.v $(TOP_DIR)/6_final.v
	status=0; for netlist in $^; do echo "$$netlist"; $(PYTHON) scripts/check_clamps.py $$netlist || status=1; done; \
	  $(PYTHON) scripts/check_clamps.py $(TOP_DIR)/1_synth.v --upf upf/$(TOP).upf || status=1; \
	  exit $$status

CLAMP_CASES := build/clamp_cases
comma := ,
# CI holds the final netlist to the clamp check unless signoff/pending lists its miss as
# clamps_final_netlist; make signoff takes no such entry
clamp-check-ci: $(TOP_DIR)/1_synth.v $(TOP_DIR)/6_final.v
	$(PYTHON) scripts/check_clamps.py $(TOP_DIR)/1_synth.v --upf upf/$(TOP).upf
	@mkdir -p $(CLAMP_CASES)
	$(PYTHON) scripts/check_clamps.py $(TOP_DIR)/6_final.v > $(CLAMP_CASES)/final.txt; status=$$?; \
	  cat $(CLAMP_CASES)/final.txt; test $$status -eq 0 && exit 0; \
	  test $$status -eq 1 && grep -Eq '^tiles .* faults [1-9]' $(CLAMP_CASES)/final.txt || exit 1; \
	  grep -q '^clamps_final_netlist ' signoff/pending || exit 1; \
	  echo "clamp-check-ci: the final netlist's faults are listed in signoff/pending as clamps_final_netlist"

# the clamp check on its cases: exit status and one line that the report must hold
clamp_case = $(PYTHON) scripts/check_clamps.py tests/cases/$(1) $(if $(4),--upf tests/cases/$(4)) \
  > $(CLAMP_CASES)/$(subst /,.,$(1)$(4)).txt; status=$$?; cat $(CLAMP_CASES)/$(subst /,.,$(1)$(4)).txt; \
  test $$status -eq $(2) && grep -qF '$(3)' $(CLAMP_CASES)/$(subst /,.,$(1)$(4)).txt
clamp-check-bad:
	@mkdir -p $(CLAMP_CASES)
	$(call clamp_case,clamps_bad/latite_ste.v,1,FAIL tile1_raw[1]: from u_tile1/out_valid (ste_tile) reaches _4_/B (OR2x2_ASAP7_75t_R) unclamped)
	$(call clamp_case,clamps_final_bad/clamped.v,0,clamped 8)
	$(call clamp_case,clamps_final_bad/clamped.v,0,isolation: 3 strategies$(comma) 8 clamps,clamps_upf_bad/named.upf)
	$(call clamp_case,clamps_final_bad/clamped.v,1,is not enabled by _35_$(comma) the isolation signal,clamps_upf_bad/one_signal.upf)
	$(call clamp_case,clamps_final_bad/buffered.v,1,FAIL _21_: from u_tile1/seq_ready (ste_tile) reaches hold503/A (BUFx2_ASAP7_75t_R) unclamped)
	$(call clamp_case,clamps_final_bad/buffered.v,1,FAIL clamp g_clamp[1].u_clamp.g_bit[1].u_cell takes no tile output)
	$(call clamp_case,clamps_final_bad/plain_and.v,1,FAIL _21_: from u_tile1/seq_ready (ste_tile) reaches _48_/A (AND2x2_ASAP7_75t_R) unclamped)

# four-state runs of the power sequence, on the rtl and on the top's final netlist
xprop:
	$(run_xprop)
xprop-netlist: $(TOP_DIR)/6_final.v
	$(run_xprop_netlist) $<

# whole sign-off, one level at a time, then the own checks
signoff: signoff-tile signoff-top
	$(MAKE) --no-print-directory own-checks
# GDS of a level from its final DEF, with the kit's cell layouts
PYTHON_KLAYOUT ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
# The streams follow the content of their inputs, never their dates: the top's sign-off finds the tile's
# run by the hash of the tile GDS, so the GDS that the tile's run judged must be the one that the top reads.
$(STAMP_DIR)/$(TILE)/gds: $(TILE_DIR)/6_final.def scripts/stream_gds.py FORCE
	$(write_stamp)
$(TILE_DIR)/6_final.gds: $(STAMP_DIR)/$(TILE)/gds
	$(PYTHON_KLAYOUT) scripts/stream_gds.py $(TILE_DIR)/6_final.def $@ --top $(TILE)
gds-tile: $(TILE_DIR)/6_final.gds
# the memory is a black box of the kit, with no layout
$(STAMP_DIR)/$(TOP)/gds: $(TOP_DIR)/6_final.def $(TILE_DIR)/6_final.gds $(TILE_DIR)/$(TILE).lef scripts/stream_gds.py FORCE
	$(write_stamp)
$(TOP_DIR)/6_final.gds: $(STAMP_DIR)/$(TOP)/gds
	$(PYTHON_KLAYOUT) scripts/stream_gds.py $(TOP_DIR)/6_final.def $@ --top $(TOP) \
	  --lef $(TILE_DIR)/$(TILE).lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  --gds $(TILE_DIR)/6_final.gds --black-box fakeram_256x64
gds-top: $(TOP_DIR)/6_final.gds

signoff-tile: flow-tile gds-tile views-tile
	$(SIGNOFF) run signoff/$(TILE).toml -j 8 --record
signoff-top: flow-top gds-top signoff-tile
	$(SIGNOFF) run signoff/$(TOP).toml -j 8 --record

# The bump points that sign-off reads are a committed copy of what the grid stage writes.
bumps-check: $(TOP_DIR)/2_floorplan.odb
	cmp $(TOP_DIR)/power_sources.toml signoff/$(TOP).sources.toml

# own checks of the targets that sign-off leaves out, on the final layouts
scan-shift: $(TILE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	$(PYTHON) scripts/scan_shift.py --level tile
	$(PYTHON) scripts/scan_shift.py --level top
targets: $(TILE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb $(TILE_VIEWS)
	$(PYTHON) scripts/check_targets.py
# setup, hold, insertion and skew across both levels, every mode at both corners
flat-timing: $(TILE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	PNR="$(PNR) -threads 2" THREADS=2 bash scripts/flat_timing.sh
# drop maps from the voltage files of the last whole sign-off of each level
IR_NETS_$(TILE) := VDD_ST VSS
IR_NETS_$(TOP) := VDD VDD_ST VSS
ir-maps:
	$(foreach level,$(TILE) $(TOP),$(foreach net,$(IR_NETS_$(level)), \
	  $(PYTHON_KLAYOUT) scripts/ir_map.py build/signoff/$(level)/ir/$(net).voltage.csv --def build/$(level)/6_final.def \
	    --supply 0.7 --net $(net) -o doc/pictures/ir_$(level)_$(net).png &&)) true
# the hold's first synchronizer stage takes a fall of pwr_st_ack no later than the output merge's edge
# registers, on sign-off's extraction of the top, at both corners
loss-order: $(TOP_DIR)/6_final.odb
	status=0; for corner in SS FF; do CORNER=$$corner $(PNR) -threads 2 scripts/loss_order.tcl || status=1; done; \
	  exit $$status
own-checks: scan-shift targets flat-timing ir-maps clamp-check xprop-netlist loss-order

# hand-off views of both levels, from the signed-off layouts and the extraction and drop of their last
# whole sign-off
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_INPUTS := $(foreach level,$(TILE) $(TOP),build/$(level)/6_final.gds build/$(level)/6_final.odb \
    build/$(level)/6_final.def build/$(level)/6_final.v build/signoff/$(level)/report.json \
    $(foreach corner,SS TT FF,build/signoff/$(level)/parasitics/$(corner).spef) \
    $(foreach net,$(IR_NETS_$(level)),build/signoff/$(level)/ir/$(net).voltage.csv) \
    $(foreach mode,$(basename $(notdir $(call constraints,$(level)))),$(if $(filter common,$(mode)),, \
      build/signoff/$(level)/timing/$(mode)/SS/effective.sdc))) \
  $(TILE_VIEWS)
HANDOFF_SOURCES := scripts/handoff.py scripts/ir_map.py flow/$(TOP)/views.tcl flow/$(TOP)/settings.tcl \
  flow/$(TILE)/handoff.tcl $(FLOW_LIB) $(call constraints,$(TILE)) $(call constraints,$(TOP)) $(wildcard upf/*.upf)

handoff: $(HANDOFF_DIR)/MANIFEST.tsv
	$(PYTHON) scripts/handoff.py check $(HANDOFF_DIR) || { echo "handoff: remove $(HANDOFF_DIR) to write it again"; exit 1; }

# The layouts and sign-off outputs are hashed by name instead of being prerequisites, so that a stale
# stamp of the flow never rebuilds a signed-off layout here.
$(STAMP_DIR)/handoff: $(HANDOFF_SOURCES) FORCE
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: $$file is missing or empty; make handoff builds no layout"; missing=1; fi; \
	done; exit $$missing
	$(call write_stamp_of,$(HANDOFF_SOURCES) $(HANDOFF_INPUTS))

$(HANDOFF_DIR)/MANIFEST.tsv: $(STAMP_DIR)/handoff
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR)/$(TILE) $(HANDOFF_DIR)/$(TOP) $(HANDOFF_WORK)
	$(PYTHON) scripts/handoff.py sdc $(HANDOFF_DIR)
	LEVEL=$(TILE) IN=$(TILE_DIR)/6_final.odb OUT=$(HANDOFF_DIR)/$(TILE) \
	  $(call place_and_route,flow/$(TILE)/handoff.tcl,$(HANDOFF_WORK)/$(TILE)_netlist.log,1) > /dev/null \
	  || { tail -20 $(HANDOFF_WORK)/$(TILE)_netlist.log; exit 1; }
	# the three corners at once, one thread each
	for corner in SS TT FF; do \
	  LEVEL=$(TOP) IN=$(TOP_DIR)/6_final.odb SDC=$(HANDOFF_DIR)/$(TOP)/$(TOP)_func.sdc CORNER=$$corner \
	    SPEF=build/signoff/$(TOP)/parasitics/$$corner.spef OUT=$(HANDOFF_DIR)/$(TOP) WORK=$(HANDOFF_WORK) \
	    $(call place_and_route,flow/$(TOP)/views.tcl,$(HANDOFF_WORK)/views_$$corner.log,1) > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/views_$$corner.log; exit 1; } & \
	done; status=0; for job in 1 2 3; do wait -n || status=1; done; exit $$status
	$(foreach level,$(TILE) $(TOP),$(foreach net,$(IR_NETS_$(level)), \
	  OMP_NUM_THREADS=1 $(PYTHON_KLAYOUT) scripts/ir_map.py build/signoff/$(level)/ir/$(net).voltage.csv \
	    --def build/$(level)/6_final.def --supply 0.7 --net $(net) -o $(HANDOFF_DIR)/$(level)/ir_$(level)_$(net).png &&)) true
	$(PYTHON) scripts/handoff.py ports $(HANDOFF_DIR)/$(TOP)/$(TOP)_ss.lib $(HANDOFF_WORK)/port_timing_ss.tsv \
	  $(HANDOFF_DIR)/$(TOP)/$(TOP)_func.sdc $(HANDOFF_WORK)/port_model_ss.tsv
	$(PYTHON) scripts/handoff.py assemble $(HANDOFF_DIR)

# CI runs lanes at once: the simulations; the layout of the tile, after which its checks run beside the
# layout of the top; and the checks of the top, beside its early constraints check. Every step runs even
# after a failure, so that one run shows all that is broken, and a step whose inputs failed to build
# fails too. Each step writes build/ci/STEP.log.
CI_SIMULATION := model-test flow-check-bad clamp-check-bad lock-tile lock-top xprop mutants-tile mutants-top
CI_TILE := synth-tile flow-check-tile
CI_TILE_CHECKS := equiv-tile early-tile
CI_TOP := views-tile synth-top flow-check-top
CI_TOP_EARLY := early-top
CI_TOP_CHECKS := clamp-check-ci xprop-netlist equiv-top floorplan-check bumps-check
CI_STEPS := $(CI_SIMULATION) $(CI_TILE) $(CI_TILE_CHECKS) $(CI_TOP) $(CI_TOP_EARLY) $(CI_TOP_CHECKS)
CI_DIR := build/ci

ci_lane = for step in $(1); do \
  begin=$$SECONDS; \
  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then result=ok; else result=FAILED; fi; \
  printf '%-7s %-16s %6d s\n' $$result $$step $$((SECONDS - begin)) | tee $(CI_DIR)/$$step.result; \
done

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); start=$$SECONDS; \
	echo "ci: $$(git rev-parse --short HEAD 2> /dev/null) $$(date -u +%FT%TZ)"; \
	{ $(call ci_lane,$(CI_SIMULATION)); } & \
	{ $(call ci_lane,$(CI_TILE)); \
	  { $(call ci_lane,$(CI_TILE_CHECKS)); } & \
	  { $(call ci_lane,$(CI_TOP)); \
	    { $(call ci_lane,$(CI_TOP_EARLY)); } & \
	    { $(call ci_lane,$(CI_TOP_CHECKS)); }; \
	    wait; }; \
	  wait; } & \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qs '^ok ' $(CI_DIR)/$$step.result; then passed=$$((passed + 1)); continue; fi; \
	  failed=$$((failed + 1)); \
	  echo "== $$step failed, end of $(CI_DIR)/$$step.log"; tail -n 25 $(CI_DIR)/$$step.log; \
	done; \
	echo "== summary"; \
	for step in $(CI_STEPS); do cat $(CI_DIR)/$$step.result 2> /dev/null || printf '%-7s %-16s\n' FAILED $$step; done; \
	echo "total $$((SECONDS - start)) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(TILE_DIR) $(TOP_DIR) $(STAMP_DIR) build/signoff
