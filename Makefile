# Kerkrade-CMP implementation on OpenROAD-flow-scripts (ASAP7)
#
# Each stage runs when the content of its inputs changes, whatever their
# dates: a stage's stamp is a hash of its input files, its settings and the
# stamp of the stage before it.

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# Detailed routing takes most of a pass and runs alone, on 14 threads
ROUTE_CORES ?= 14
# The routed-database ECO costs another full detailed-routing pass
ECO ?= 1
BUILD     ?= build/flow

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
# The flow times the functional mode, in which scan_en is left free.
FLOW_SDC  ?= constraints/kerkrade_cmp_func.sdc

FLOW_DIR := $(abspath flow)
WORK     := $(abspath $(BUILD))
STAMPS   := $(WORK)/stamps
RESULTS  := $(WORK)/results/asap7/kerkrade_cmp/base
REPORTS  := $(WORK)/reports/asap7/kerkrade_cmp/base
LOGS     := $(WORK)/logs/asap7/kerkrade_cmp/base

export KCMP_RTL_FILES = $(abspath $(RTL_FILES))
export KCMP_SDC_FILE  = $(abspath $(FLOW_SDC))
export KCMP_FLOW_DIR  = $(FLOW_DIR)
export KCMP_BUILD     = $(WORK)

# The platform's list bars SDF* and ICG*. The RTL's clock gates are ICGx1
# and the scan swap needs SDFH, so the list is set here, on make's command
# line, where the platform cannot overwrite it. DFFHQx4 has no scan twin.
DONT_USE_BASE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
DONT_USE_SYNTH := $(DONT_USE_BASE) SDF* ICG*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)
# Stages after placement read their own settings file, which includes config.mk
orfs_stage = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1).mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_BASE)'

# Stage inputs
SYNTH_INPUTS     = $(RTL_FILES) $(FLOW_SDC) flow/config.mk flow/synth.mk scripts/synth_cells.py
FLOORPLAN_INPUTS = flow/floorplan.mk flow/outline.tcl flow/floorplan.tcl flow/pins.tcl \
                   flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/restore_sdc.tcl
PLACE_INPUTS     = flow/place.mk flow/mux_channels.tcl flow/place_repair.tcl flow/scan_enable_tree.tcl flow/mirror_cells.tcl
CTS_INPUTS       = flow/cts.mk flow/cts_prepare.tcl flow/cts_balance.tcl flow/cts_sram_clocks.tcl flow/cts_repair.tcl \
                   flow/cts_timing.tcl flow/mirror_cells.tcl $(wildcard flow/scan_stitch.tcl)
ROUTE_INPUTS     = flow/route.mk flow/route_global.tcl flow/route_report.tcl flow/route_hold_margin.tcl flow/scan_in_delay.tcl \
                   flow/delay_buffer.tcl
ECO_INPUTS       = flow/eco_extract.tcl flow/eco.tcl flow/hold_endpoints.tcl flow/delay_buffer.tcl flow/cts_timing.tcl
FINAL_INPUTS     = flow/final.mk flow/final_stage.tcl flow/final_layer_rc.tcl flow/final_report.tcl scripts/layout_image.tcl

# run_stage NAME, UPSTREAM, INPUTS, SETTINGS, COMMAND
define run_stage
	@mkdir -p $(STAMPS)
	@hash=$$( { cat $(STAMPS)/$(2).sha 2>/dev/null; for f in $(3); do echo "$$f"; cat "$$f"; done; echo '$(4)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(STAMPS)/$(1).sha ] && [ "$$(cat $(STAMPS)/$(1).sha)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1).sha; \
	  echo "$(1): running"; \
	  start=$$(date +%s); \
	  ( $(5) ) || exit 1; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(STAMPS)/$(1).time; \
	  echo $$hash > $(STAMPS)/$(1).sha; \
	fi
endef

.PHONY: eco-copy eco-edit revision1 all ci signoff own-checks handoff timing-summary proof place-check synth floorplan place cts route eco final ci-place place-report place-congestion outline clean-flow

all: place

synth:
	$(call run_stage,synth,none,$(SYNTH_INPUTS),$(DONT_USE_SYNTH),\
	  rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt && \
	  $(ORFS) synth DONT_USE_CELLS='$(DONT_USE_SYNTH)' && \
	  $(PYTHON_EXE) scripts/synth_cells.py $(REPORTS)/synth_stat.txt > $(REPORTS)/synth_cells_by_module.txt)

floorplan: synth
	$(call run_stage,floorplan,synth,$(FLOORPLAN_INPUTS),$(DONT_USE_BASE),\
	  $(ORFS) do-floorplan DONT_USE_CELLS='$(DONT_USE_BASE)')

place: floorplan
	$(call run_stage,place,floorplan,$(PLACE_INPUTS) scripts/place_report.tcl scripts/layout_image.tcl,$(DONT_USE_BASE),\
	  $(ORFS) do-place DONT_USE_CELLS='$(DONT_USE_BASE)' && \
	  $(MAKE) --no-print-directory place-report)

cts: place
	$(call run_stage,cts,place,$(CTS_INPUTS),$(DONT_USE_BASE),\
	  rm -f $(RESULTS)/4_* && \
	  $(call orfs_stage,cts) do-cts)

route: cts
	$(call run_stage,route,cts,$(ROUTE_INPUTS),$(DONT_USE_BASE) cores=$(ROUTE_CORES),\
	  rm -f $(RESULTS)/5_* && \
	  $(call orfs_stage,route) do-route NUM_CORES=$(ROUTE_CORES) && \
	  cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_unrepaired.odb)

# Post-route timing ECO on the routed database (flow/eco.tcl)
eco: route
	$(call run_stage,eco,route,$(ECO_INPUTS),$(DONT_USE_BASE) cores=$(ROUTE_CORES),\
	  $(call orfs_stage,route) run RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
	  $(call orfs_stage,route) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_5_eco NUM_CORES=$(ROUTE_CORES))

# Fill, final report, GDS and a picture of the routed layout. With ECO=0 it
# reads the route stage's database as routed.
FINAL_UPSTREAM := $(if $(filter 1,$(ECO)),eco,route)
final: $(FINAL_UPSTREAM)
	$(call run_stage,final,$(FINAL_UPSTREAM),$(FINAL_INPUTS),$(DONT_USE_BASE),\
	  rm -f $(RESULTS)/6_* && \
	  $(call orfs_stage,final) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc && \
	  $(call orfs_stage,final) run RUN_SCRIPT=$(FLOW_DIR)/final_stage.tcl RUN_LOG_NAME_STEM=6_report && \
	  $(call orfs_stage,final) do-gds && \
	  KCMP_ODB=$(RESULTS)/6_final.odb KCMP_IMAGE=$(WORK)/kerkrade_cmp_routed.png \
	  $(call orfs_stage,final) run RUN_SCRIPT=$(abspath scripts/layout_image.tcl) RUN_LOG_NAME_STEM=6_final_image > /dev/null)

# Revision 1 (ECO 1)
# The patched copy of release 1.0's RTL, model and bench, in build/eco1/src.
# eco/ holds the changes as patches, and release 1.0's files stay as they are.
ECO_DIR   ?= build/eco1
ECO_PARTS := rtl model tb
eco-copy:
	@rm -rf $(ECO_DIR)/src && mkdir -p $(ECO_DIR)/src && cp -r $(ECO_PARTS) $(ECO_DIR)/src/
	@for part in $(ECO_PARTS); do \
	  if [ -f eco/$$part.patch ]; then \
	    patch -s -p1 -F0 -N --no-backup-if-mismatch -d $(ECO_DIR)/src < eco/$$part.patch || { echo "eco-copy: eco/$$part.patch does not apply"; exit 1; }; \
	  fi; \
	done
	@echo "eco-copy: $(ECO_DIR)/src with $$(ls eco/*.patch 2>/dev/null | wc -l) patches applied"

# An editable copy, kept between runs, that scripts/eco_patch_write turns into the patches
eco-edit:
	@if [ -d $(ECO_DIR)/edit ]; then echo "eco-edit: $(ECO_DIR)/edit exists and is left as it is"; else \
	  $(MAKE) --no-print-directory eco-copy && cp -r $(ECO_DIR)/src $(ECO_DIR)/edit && echo "eco-edit: $(ECO_DIR)/edit"; fi

# Revision 1's layout: release 1.0's flow from synthesis to the final
# database, run on the patched copy in build/eco1/flow
ECO1_WORK    := $(abspath $(ECO_DIR)/flow)
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/kerkrade_cmp/base
ECO1_REPORTS := $(ECO1_WORK)/reports/asap7/kerkrade_cmp/base
revision1: eco-copy
	$(MAKE) --no-print-directory final BUILD=$(ECO_DIR)/flow RTL_FILES="$(sort $(wildcard $(ECO_DIR)/src/rtl/*.sv))"


# The whole sign-off run on a final layout, then the project's own checks
# with the parasitics that sign-off extracted. The hand-off views need those
# parasitics, and sign-off's rebuilt check needs the views, so a first run
# extracts the parasitics alone and the views are built before the whole run.
# The own checks read only the final database and the extracted parasitics,
# so they run beside the hand-off views and the whole sign-off run, on a copy
# of the parasitics, since the whole run empties its folder first.
SIGNOFF_JOBS   ?= 12
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS   ?=

# signoff_run CONFIG, OUT, RESULTS, REPORTS, HANDOFF, WORK, OWN CHECK SETTINGS
define signoff_run
	signoff run $(1) --only parasitics -j $(SIGNOFF_JOBS) --out $(2); \
	  rm -rf $(6)/own_spef && mkdir -p $(6)/own_spef && cp $(2)/parasitics/*.spef $(6)/own_spef/; \
	  $(MAKE) --no-print-directory own-checks OWN_ODB=$(3)/6_final.odb OWN_CHAINS=$(4)/scan_chains.txt \
	    OWN_SPEF_DIR=$(6)/own_spef $(7) > $(6)/own_checks.log 2>&1 & own=$$!; \
	  HANDOFF_JOBS=4 $(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(3) HANDOFF_SPEF=$(2)/parasitics HANDOFF=$(5); status=$$?; \
	  signoff run $(1) -j $(SIGNOFF_JOBS) --out $(2) $(SIGNOFF_ARGS) || status=1; \
	  wait $$own || status=1; cat $(6)/own_checks.log; exit $$status
endef

# Release 1.0, then revision 1
SIGNOFF_CONFIG ?= signoff/kerkrade_cmp.toml
SIGNOFF_OUT    ?= build/signoff/kerkrade_cmp
ECO1_CONFIG    ?= signoff/kerkrade_cmp_eco1.toml
ECO1_OUT       ?= build/signoff/kerkrade_cmp_eco1
.PHONY: signoff-release signoff-eco1
signoff: signoff-release signoff-eco1

signoff-release: final
	$(call signoff_run,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),$(RESULTS),$(REPORTS),build/handoff,$(WORK),)

# The outline check judges the outline against release 1.0's synthesized
# area, since the outline is fixed at its RTL freeze, so release 1.0's
# synthesis must be there.
signoff-eco1: revision1 synth
	$(call signoff_run,$(ECO1_CONFIG),$(ECO1_OUT),$(ECO1_RESULTS),$(ECO1_REPORTS),$(ECO_DIR)/handoff,$(ECO1_WORK),\
	  OWN_FOUR_STATE="--rtl-dir $(ECO_DIR)/src/rtl --work $(ECO1_WORK)/four_state")

OWN_ODB        ?= $(RESULTS)/6_final.odb
OWN_CHAINS     ?= $(REPORTS)/scan_chains.txt
OWN_SPEF_DIR   ?= $(abspath $(SIGNOFF_OUT))/parasitics
OWN_FOUR_STATE ?=
own-checks:
	@status=0; \
	export KCMP_SPEF_SLOW=$(OWN_SPEF_DIR)/SS.spef; \
	export KCMP_SPEF_FAST=$(OWN_SPEF_DIR)/FF.spef; \
	for check in clock_report gray_report eb_read_report slvt_share outline_check; do \
	  scripts/run_check $$check $(OWN_ODB) || status=1; \
	done; \
	KCMP_SDC_FILE=$(abspath constraints/kerkrade_cmp_shift.sdc) KCMP_FREE_PORTS="test_mode scan_en" \
	  scripts/run_check clock_report $(OWN_ODB) || status=1; \
	$(PYTHON_EXE) scripts/scan_shift_check.py --odb $(OWN_ODB) --chains $(OWN_CHAINS) || status=1; \
	scripts/four_state_check $(OWN_FOUR_STATE) || status=1; \
	echo "own checks: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL )"; exit $$status

# Hand-off views of a final layout (scripts/handoff), release 1.0's in
# build/handoff and revision 1's in build/eco1/handoff. Nothing of the flow
# runs again: the final database and sign-off's parasitics must be there.
HANDOFF         ?= build/handoff
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_SPEF    ?= $(SIGNOFF_OUT)/parasitics
handoff:
	scripts/handoff $(HANDOFF_RESULTS) $(HANDOFF_SPEF) $(HANDOFF)

# Hand-off timing summary (scripts/timing_summary) of a final database, with
# the parasitics of its last whole sign-off run. The committed copies are the
# release runs': make timing-summary, and for revision 1
# make timing-summary TIMING_CONFIG=eco1.
TIMING_CONFIG ?= release
TIMING_ODB     = $(if $(filter eco1,$(TIMING_CONFIG)),$(ECO1_RESULTS),$(RESULTS))/6_final.odb
TIMING_SPEF    = $(if $(filter eco1,$(TIMING_CONFIG)),$(ECO1_OUT),$(SIGNOFF_OUT))/parasitics
TIMING_SUMMARY = $(if $(filter eco1,$(TIMING_CONFIG)),handoff/eco1/kerkrade_cmp_timing.txt,handoff/kerkrade_cmp_timing.txt)
timing-summary:
	scripts/timing_summary $(TIMING_ODB) $(TIMING_SPEF) $(TIMING_SUMMARY)

place-report:
	KCMP_ODB=$(RESULTS)/3_place.odb KCMP_REPORT=$(REPORTS)/place_timing.txt \
	  $(ORFS) run RUN_SCRIPT=$(abspath scripts/place_report.tcl) RUN_LOG_NAME_STEM=3_place_report > /dev/null
	cat $(REPORTS)/place_timing.txt
	KCMP_ODB=$(RESULTS)/3_place.odb KCMP_IMAGE=$(WORK)/kerkrade_cmp_placed.png \
	  $(ORFS) run RUN_SCRIPT=$(abspath scripts/layout_image.tcl) RUN_LOG_NAME_STEM=3_place_image > /dev/null

# Global-route estimate of the placed design, written to reports only
place-congestion:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/place_congestion.tcl) RUN_LOG_NAME_STEM=3_place_congestion > /dev/null
	grep -A12 "Final congestion report" $(LOGS)/3_place_congestion.log

# Landing checks: sign-off's function group, the flow through global
# placement with its checks, the early constraint run, the own checks' tests
ci:
	scripts/ci_steps.sh

# Equivalence proof of the resync survivor of sign-off's mutant draw, with a
# wrong mutant that must fail it, and the proofs of the timestamp and LOG_COUNT
# counters, with wrong counters that must fail them. PROOF_WORK sets the run folder.
proof:
	@status=0; \
	scripts/resync_mutant_proof $(if $(PROOF_WORK),--work $(PROOF_WORK)) || status=1; \
	scripts/counter_proof $(if $(PROOF_WORK),--work $(PROOF_WORK)/counters) || status=1; \
	exit $$status

# Synthesis through global placement, with the constraint, macro and supply checks
ci-place: floorplan
	$(call run_stage,ci-place,floorplan,$(PLACE_INPUTS) scripts/ci_place_check.tcl,$(DONT_USE_BASE),\
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp DONT_USE_CELLS='$(DONT_USE_BASE)' && \
	  KCMP_ODB=$(RESULTS)/3_3_place_gp.odb \
	  $(ORFS) run RUN_SCRIPT=$(abspath scripts/ci_place_check.tcl) RUN_LOG_NAME_STEM=3_ci_place_check)

# The placement check alone, on any database (the check tests feed it bad ones)
place-check:
	KCMP_ODB=$(abspath $(CHECK_ODB)) \
	  $(ORFS) run RUN_SCRIPT=$(abspath scripts/ci_place_check.tcl) RUN_LOG_NAME_STEM=3_place_check

# Outline now, and at the synthesized cell area with scan flops
outline:
	@echo "flow/outline.tcl as committed:" && tclsh flow/outline.tcl
	@measured=$$(PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PYTHON_EXE) scripts/scan_area.py $(REPORTS)/synth_stat.txt | tee /dev/stderr | awk '/^cell_area/ {print $$2}') && \
	  echo "at the synthesized area:" && tclsh flow/outline.tcl $$measured

clean-flow:
	rm -rf $(WORK)
