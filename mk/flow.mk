# ----------------------------------------------------------------------------
# flow.mk    Synthesis to layout through the flow scripts
# ----------------------------------------------------------------------------

FLOW_THREADS  := 8
FLOW_VARIANT  ?= base
FLOW_WORK     := $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS  := $(FLOW_WORK)/results/sky130hd/$(TOP)/$(FLOW_VARIANT)
FLOW_VIEWS    := $(FLOW_WORK)/views
SRAM_NAME     := sky130_sram_2kbyte_1rw1r_32x512_8
HANDOFF       := $(BUILD)/$(TOP)

# Only the base variant feeds the sign-off files.
HANDOFF_COPY   = $(if $(filter base,$(FLOW_VARIANT)),cp,true)

# Thread count is fixed so that runs repeat.
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_THREADS)

.PHONY: views synth floorplan place cts route final place-report
.PHONY: place-congestion global-place floorplan-check tmr-count ci-flow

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
	mkdir -p $(HANDOFF)
	$(HANDOFF_COPY) $(FLOW_RESULTS)/1_2_yosys.v $(HANDOFF)/synth.v

floorplan: synth
	$(FLOW_MAKE) floorplan

place: floorplan
	$(FLOW_MAKE) place
	$(HANDOFF_COPY) $(FLOW_RESULTS)/3_place.odb $(HANDOFF)/placed.odb

# CI stops after global placement.
global-place: floorplan
	$(FLOW_MAKE) $(FLOW_RESULTS)/3_3_place_gp.odb

cts: place
	$(FLOW_MAKE) cts

route: cts
	$(FLOW_MAKE) route

final: route
	$(FLOW_MAKE) finish
	$(HANDOFF_COPY) $(FLOW_RESULTS)/6_final.odb $(HANDOFF)/final.odb
	$(HANDOFF_COPY) $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/final.gds

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

place-report:
	REPORT_STAGE=3_place $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=3_place_timing
	LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb LAYOUT_IMAGE=$(FLOW_WORK)/$(TOP)_$(FLOW_VARIANT)_placed.png \
	  openroad -no_splash -exit flow/layout_image.tcl

# Global routing of the placed design, without the clock tree
place-congestion:
	REPORT_STAGE=3_place $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/congestion_report.tcl RUN_LOG_NAME_STEM=3_place_congestion

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

KIT_LIBERTY  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CHECK_STAGE  ?= 3_place

floorplan-check:
	CHECK_PLACED=$(FLOW_RESULTS)/$(CHECK_STAGE).odb CHECK_SYNTH=$(FLOW_RESULTS)/1_synth.odb \
	CHECK_CONFIG=flow/config.mk openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/floorplan_check.tcl

tmr-count:
	tclsh scripts/tmr_count.tcl $(FLOW_RESULTS)/1_2_yosys.v rtl/riverton_pkg.sv $(KIT_LIBERTY)

ci-flow: global-place
	$(MAKE) --no-print-directory tmr-count
	$(MAKE) --no-print-directory floorplan-check CHECK_STAGE=3_3_place_gp
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb
