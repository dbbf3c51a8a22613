# ----------------------------------------------------------------------------
# flow.mk    Synthesis to layout through the flow scripts
# ----------------------------------------------------------------------------

FLOW_THREADS  := 8
FLOW_VARIANT  ?= base
FLOW_WORK     := $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS  := $(FLOW_WORK)/results/sky130hd/$(TOP)/$(FLOW_VARIANT)
FLOW_VIEWS    := $(FLOW_WORK)/views
SRAM_NAME     := sky130_sram_2kbyte_1rw1r_32x512_8
SIGNOFF_FILES := $(BUILD)/$(TOP)
HANDOFF_DIR   := $(BUILD)/handoff

# Only the base variant feeds the sign-off files.
HANDOFF_COPY   = $(if $(filter base,$(FLOW_VARIANT)),cp,true)

# Thread count is fixed so that runs repeat.
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) \
  $(FLOW_SETTINGS)

.PHONY: views synth floorplan place cts route final signoff-inputs handoff
.PHONY: timing-report place-congestion global-place layout-image
.PHONY: floorplan-check tmr-count flow-check scan-check clock-check ci-flow eco

# ----------------------------------------------------------------------------
# Run-time SRAM views
# ----------------------------------------------------------------------------

views: $(FLOW_VIEWS)/$(SRAM_NAME).lef

$(FLOW_VIEWS)/$(SRAM_NAME).lef: flow/sram_views.tcl
	tclsh flow/sram_views.tcl $(FLOW_VIEWS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: views
	$(FLOW_MAKE) synth
	mkdir -p $(SIGNOFF_FILES)
	$(HANDOFF_COPY) $(FLOW_RESULTS)/1_2_yosys.v $(SIGNOFF_FILES)/synth.v

floorplan: synth
	$(FLOW_MAKE) floorplan

place: floorplan
	$(FLOW_MAKE) place
	$(HANDOFF_COPY) $(FLOW_RESULTS)/3_place.odb $(SIGNOFF_FILES)/placed.odb

# CI stops after global placement, with the chains stitched.
global-place: floorplan
	$(FLOW_MAKE) $(FLOW_RESULTS)/3_3_place_gp.odb

# Shift hold is repaired in a session of its own once the tree is built,
# since shift times every domain on one clock (flow/shift_hold.tcl).
cts: place
	$(FLOW_MAKE) cts
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/4_shift_hold.done

$(FLOW_RESULTS)/4_shift_hold.done: $(FLOW_RESULTS)/4_1_cts.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	  SHIFT_STAGE=4_cts SHIFT_SDC=$(CURDIR)/constraints/$(TOP)_shift.sdc
	touch $@

route: cts
	$(FLOW_MAKE) grt
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_shift_hold.done
	$(FLOW_MAKE) route

$(FLOW_RESULTS)/5_shift_hold.done: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=5_1_shift_hold \
	  SHIFT_STAGE=5_1_grt SHIFT_SDC=$(CURDIR)/constraints/$(TOP)_shift.sdc
	touch $@

final: route
	$(FLOW_MAKE) finish

# The three files that signoff/riverton_d2d.toml names under [files]. The
# final database and GDS are the ECO variant's, made from the base
# variant's routed results by one round of flow/eco.tcl.
signoff-inputs: final
	$(MAKE) --no-print-directory $(FLOW_WORK)/results/sky130hd/$(TOP)/$(ECO_VARIANT)/eco.done
	mkdir -p $(SIGNOFF_FILES)
	cp $(FLOW_RESULTS)/1_2_yosys.v  $(SIGNOFF_FILES)/synth.v
	cp $(ECO_RESULTS)/6_final.odb   $(SIGNOFF_FILES)/final.odb
	cp $(ECO_RESULTS)/6_final.gds   $(SIGNOFF_FILES)/final.gds

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

REPORT_STAGE ?= 3_place
REPORT_MODE  ?= func
REPORT_SDC    = $(if $(filter shift,$(REPORT_MODE)),$(CURDIR)/constraints/$(TOP)_shift.sdc)

# Slack per clock at ss (setup) and ff (hold) of one stage, in one mode
timing-report:
	REPORT_STAGE=$(REPORT_STAGE) REPORT_SDC=$(REPORT_SDC) $(FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=$(REPORT_STAGE)_$(REPORT_MODE)_timing

# Global routing of the placed design, without the clock tree
place-congestion:
	REPORT_STAGE=3_place $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/congestion_report.tcl RUN_LOG_NAME_STEM=3_place_congestion

# Picture of the latest stage's database
layout-image:
	LAYOUT_ODB=$(lastword $(wildcard $(addprefix $(FLOW_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb))) \
	LAYOUT_IMAGE=$(FLOW_WORK)/$(TOP)_layout.png openroad -no_splash -exit flow/layout_image.tcl

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

KIT_LIBERTY  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CHECK_STAGE  ?= 3_place
CHECK_WORK   := $(FLOW_WORK)/checks/$(FLOW_VARIANT)

floorplan-check:
	CHECK_PLACED=$(FLOW_RESULTS)/$(CHECK_STAGE).odb CHECK_SYNTH=$(FLOW_RESULTS)/1_synth.odb \
	CHECK_CONFIG=flow/config.mk CHECK_CHAINS=$(FLOW_RESULTS)/scan_chains.txt \
	  openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/floorplan_check.tcl

tmr-count:
	tclsh scripts/tmr_count.tcl $(FLOW_RESULTS)/1_2_yosys.v rtl/riverton_pkg.sv $(KIT_LIBERTY)

# Constraints that match nothing, unconstrained endpoints, macros, supplies
flow-check:
	CHECK_ODB=$(FLOW_RESULTS)/$(CHECK_STAGE).odb openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/flow_check.tcl

# Shift through every chain of the placed (or, with CHECK_STAGE=6_final, final) netlist
scan-check:
	tclsh scripts/scan_shift_check.tcl $(FLOW_RESULTS)/$(CHECK_STAGE).odb $(FLOW_RESULTS)/scan_chains.txt \
	  $(CHECK_WORK)/scan_$(CHECK_STAGE)

# Insertion delay and skew per domain and corner, from the tree onwards
clock-check:
	CHECK_THREADS=$(FLOW_THREADS) CHECK_ODB=$(FLOW_RESULTS)/$(CHECK_STAGE).odb openroad -no_splash -exit scripts/clock_tree_check.tcl

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# CI takes its own variant through global placement only. To stay near 25
# minutes on 8 threads it places without timing (no virtual repair), and
# removes synthesis buffers at the floorplan in place of the setup repair.
# The constraint, macro, supply, floorplan, triplication and early sign-off
# checks do not depend on either.
CI_SETTINGS := GPL_TIMING_DRIVEN=0 REMOVE_ABC_BUFFERS=1

ci-flow:
	$(MAKE) --no-print-directory global-place FLOW_VARIANT=ci FLOW_SETTINGS="$(CI_SETTINGS)"
	$(MAKE) --no-print-directory flow-check      FLOW_VARIANT=ci CHECK_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory floorplan-check FLOW_VARIANT=ci CHECK_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory tmr-count       FLOW_VARIANT=ci
	signoff run $(CONFIG) --early $(FLOW_WORK)/results/sky130hd/$(TOP)/ci/3_3_place_gp.odb --out $(BUILD)/signoff_early

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# The base variant's routed results, or ECO_SOURCE's for a further round,
# are copied to a variant of their own, where flow/eco.tcl repairs slew,
# load and antennas on the wires that flow/eco_parasitics.tcl extracted,
# and routes only the nets it changed. The variant is then extracted and
# counted again, reported and streamed. The results stay in that variant
# and replace the sign-off files only by hand, once judged. An ECO that
# stops on a pin without an access point has listed that pin, and is run
# again from the start (at most ECO_ATTEMPTS times). A net that is still over
# the antenna rules after the round's own repairs is taken by a second round,
# whose first step buffers or diodes the pins over their limit on the new
# wires: the rerouted enable of the replay interval clock gate stayed at
# 5.6 times its met1 limit through six rounds of repair_antennas, which
# adds no diode to a net that has one (run final_6).
ECO_VARIANT  ?= eco
ECO_SOURCE   ?= base
ECO_ATTEMPTS ?= 4
ECO_ROUNDS   ?= 2
ECO_RESULTS   = $(FLOW_WORK)/results/sky130hd/$(TOP)/$(ECO_VARIANT)
ECO_REPORTS   = $(FLOW_WORK)/reports/sky130hd/$(TOP)/$(ECO_VARIANT)
ECO_MAKE      = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_THREADS)

eco:
	$(foreach dir,results logs objects reports,\
	  rm -rf $(FLOW_WORK)/$(dir)/sky130hd/$(TOP)/$(ECO_VARIANT) && \
	  cp -a $(FLOW_WORK)/$(dir)/sky130hd/$(TOP)/$(ECO_SOURCE) $(FLOW_WORK)/$(dir)/sky130hd/$(TOP)/$(ECO_VARIANT) &&) true
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/eco_* $(FLOW_WORK)/logs/sky130hd/$(TOP)/$(ECO_VARIANT)/6_report.log
	for round in $$(seq $(ECO_ROUNDS)); do \
	  $(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_parasitics.tcl RUN_LOG_NAME_STEM=6_0_eco_before_$$round \
	    ECO_STAGE=before || exit 1; \
	  for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	    listed=$$(cat $(ECO_RESULTS)/eco_access_pins.txt 2>/dev/null | wc -l); \
	    $(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_$${round}_$$attempt && break; \
	    [ $$(cat $(ECO_RESULTS)/eco_access_pins.txt 2>/dev/null | wc -l) -gt $$listed ] && \
	      [ $$attempt -lt $(ECO_ATTEMPTS) ] || exit 1; \
	  done; \
	  grep -q VIOLATED $(ECO_REPORTS)/eco_antennas_after.log || break; \
	done
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_parasitics.tcl RUN_LOG_NAME_STEM=6_0_eco_after ECO_STAGE=after
	$(ECO_MAKE) do-6_report do-gds

$(FLOW_WORK)/results/sky130hd/$(TOP)/$(ECO_VARIANT)/eco.done: $(FLOW_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory eco
	touch $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_ODB      = $(ECO_RESULTS)/6_final.odb
HANDOFF_GDS      = $(ECO_RESULTS)/6_final.gds
HANDOFF_THREADS := $(FLOW_THREADS)
HANDOFF_VIEWS    = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) \
                   openroad -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_views.tcl

# The views are those of the sign-off files, the ECO variant. The flow and
# the ECO run only where its final database is missing, so that the views
# of a finished run never start them again.
handoff: $(if $(wildcard $(HANDOFF_ODB)),,signoff-inputs)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(TOP).gds
	cp constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc $(HANDOFF_DIR)/
	HANDOFF_VIEW=layout $(HANDOFF_VIEWS)
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_VIEW=$(corner) $(HANDOFF_VIEWS) &&) true
