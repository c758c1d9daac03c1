include tools/tools.mk

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

TILE := ste_tile
TOP := latite_ste
TILE_DIR := build/$(TILE)
TOP_DIR := build/$(TOP)
TILE_SDC := constraints/$(TILE)/func.sdc
TOP_SDC := constraints/$(TOP)/func.sdc

RTL := $(wildcard rtl/*.sv)
FLOW_LIB := $(wildcard flow/lib/*.tcl)

.PHONY: all synth synth-tile synth-top flow-tile flow-top views-tile \
        floorplan-tile place-tile cts-tile route-tile final-tile \
        floorplan-top place-top cts-top route-top final-top \
        bench model-test lock-tile lock-top early early-tile early-top \
        equiv-tile equiv-top floorplan-check signoff signoff-tile signoff-top ci clean

all: flow-top

# synthesis
synth: synth-tile synth-top
synth-tile: $(TILE_DIR)/1_synth.v
synth-top: $(TOP_DIR)/1_synth.v

$(TILE_DIR)/1_synth.v: tools/synth.tcl designs/$(TILE).json $(RTL) $(wildcard constraints/$(TILE)/*.sdc)
	mkdir -p $(TILE_DIR)
	$(call synthesize,$(TILE)) > $(TILE_DIR)/synth.log 2>&1 || { tail -20 $(TILE_DIR)/synth.log; exit 1; }
	cat $(TILE_DIR)/synth_size.txt

$(TOP_DIR)/1_synth.v: tools/synth.tcl design.json $(RTL) $(wildcard constraints/$(TOP)/*.sdc)
	mkdir -p $(TOP_DIR)
	$(call synthesize,$(TOP)) > $(TOP_DIR)/synth.log 2>&1 || { tail -20 $(TOP_DIR)/synth.log; exit 1; }
	cat $(TOP_DIR)/synth_size.txt

# layout stages, one script each; a level runs as far as its scripts go
STAGES := floorplan pdn place cts route final
stage_file_floorplan := 2_1_floorplan
stage_file_pdn := 2_floorplan
stage_file_place := 3_place
stage_file_cts := 4_cts
stage_file_route := 5_route
stage_file_final := 6_final

present_stages = $(foreach stage,$(STAGES),$(if $(wildcard flow/$(1)/$(stage).tcl),$(stage)))
last_stage = $(lastword $(call present_stages,$(1)))
last_odb = $(if $(call last_stage,$(1)),build/$(1)/$(stage_file_$(call last_stage,$(1))).odb,build/$(1)/1_synth.v)

# rule for one stage: level, stage, input
define stage_rule
build/$(1)/$(stage_file_$(2)).odb: $(3) flow/$(1)/$(2).tcl flow/$(1)/settings.tcl $(FLOW_LIB) $(wildcard constraints/$(1)/*.sdc) $(4)
	LEVEL=$(1) $(if $(filter %.v,$(3)),NETLIST,IN)=$(3) SDC=constraints/$(1)/func.sdc \
	  $$(call place_and_route,flow/$(1)/$(2).tcl,build/$(1)/$(stage_file_$(2)).log) > /dev/null \
	  || { tail -30 build/$(1)/$(stage_file_$(2)).log; exit 1; }
endef

define level_rules
$(eval $(1)_input := build/$(1)/1_synth.v)
$(foreach stage,$(call present_stages,$(1)),$(eval $(call stage_rule,$(1),$(stage),$($(1)_input),$(2)))$(eval $(1)_input := build/$(1)/$(stage_file_$(stage)).odb))
endef

TILE_VIEWS := $(TILE_DIR)/$(TILE).lef $(TILE_DIR)/$(TILE)_ss.lib $(TILE_DIR)/$(TILE)_tt.lib $(TILE_DIR)/$(TILE)_ff.lib

$(call level_rules,$(TILE),)
$(call level_rules,$(TOP),$(TILE_VIEWS))

flow-tile: $(call last_odb,$(TILE))
flow-top: $(call last_odb,$(TOP))

stage_target = $(if $(wildcard flow/$(1)/$(2).tcl),build/$(1)/$(stage_file_$(2)).odb,missing-flow/$(1)/$(2).tcl)
floorplan-tile: $(call stage_target,$(TILE),pdn)
place-tile: $(call stage_target,$(TILE),place)
cts-tile: $(call stage_target,$(TILE),cts)
route-tile: $(call stage_target,$(TILE),route)
final-tile: $(call stage_target,$(TILE),final)
floorplan-top: $(call stage_target,$(TOP),pdn)
place-top: $(call stage_target,$(TOP),place)
cts-top: $(call stage_target,$(TOP),cts)
route-top: $(call stage_target,$(TOP),route)
final-top: $(call stage_target,$(TOP),final)

missing-flow/%:
	@echo "no layout script $*"; exit 1

# tile abstract and timing views, one session a corner
views-tile: $(TILE_VIEWS)
$(TILE_VIEWS) &: $(call last_odb,$(TILE)) flow/$(TILE)/views.tcl
	for corner in SS TT FF; do \
	  LEVEL=$(TILE) IN=$(call last_odb,$(TILE)) SDC=$(TILE_SDC) CORNER=$$corner \
	    $(call place_and_route,flow/$(TILE)/views.tcl,$(TILE_DIR)/views_$$corner.log) > /dev/null \
	    || { tail -30 $(TILE_DIR)/views_$$corner.log; exit 1; }; \
	done

# testbench on the rtl, every run of the design file
bench:
	$(run_bench)

model-test:
	$(PYTHON) model/test_model.py

# sign-off command, quick groups and early constraints
lock-tile:
	$(SIGNOFF) run signoff/$(TILE).toml -j 4 --only lock,design,bench
lock-top:
	$(SIGNOFF) run signoff/$(TOP).toml -j 4 --only lock,design,bench

early_input = $(firstword $(wildcard build/$(1)/3_place.def) build/$(1)/1_synth.v)
early: early-tile early-top
early-tile: $(TILE_DIR)/1_synth.v
	$(SIGNOFF) run signoff/$(TILE).toml -j 4 --early $(call early_input,$(TILE))
early-top: $(TOP_DIR)/1_synth.v
	$(SIGNOFF) run signoff/$(TOP).toml -j 4 --early $(call early_input,$(TOP))

# equivalence of each level's last netlist with the rtl
last_netlist = $(firstword $(wildcard build/$(1)/6_final.v build/$(1)/5_route.v build/$(1)/4_cts.v build/$(1)/3_place.v) build/$(1)/1_synth.v)
equiv-tile: $(TILE_DIR)/1_synth.v
	$(call prove_equal,$(TILE),$(call last_netlist,$(TILE)))
equiv-top: $(TOP_DIR)/1_synth.v
	$(call prove_equal,$(TOP),$(call last_netlist,$(TOP)))

placed_def = $(firstword $(wildcard build/$(1)/5_route.def build/$(1)/4_cts.def build/$(1)/3_place.def) build/$(1)/3_place.def)
floorplan-check:
	LEVEL=$(TILE) DEF=$(call placed_def,$(TILE)) FLOORPLAN_DEF=$(TILE_DIR)/2_floorplan.def \
	  $(call place_and_route,scripts/check_floorplan.tcl,$(TILE_DIR)/floorplan_check.log)
	LEVEL=$(TOP) DEF=$(call placed_def,$(TOP)) FLOORPLAN_DEF=$(TOP_DIR)/2_floorplan.def TILE_LEF=$(TILE_DIR)/$(TILE).lef \
	  $(call place_and_route,scripts/check_floorplan.tcl,$(TOP_DIR)/floorplan_check.log)

# whole sign-off, one level at a time
signoff: signoff-tile signoff-top
signoff-tile: flow-tile
	$(SIGNOFF) run signoff/$(TILE).toml
signoff-top: flow-top signoff-tile
	$(SIGNOFF) run signoff/$(TOP).toml

CI_STEPS := model-test lock-tile lock-top synth-tile synth-top flow-tile views-tile flow-top \
            early-tile early-top equiv-tile equiv-top floorplan-check

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ok $$step"; \
	  else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(TILE_DIR) $(TOP_DIR) $(BENCH_DIR) build/syn build/signoff
