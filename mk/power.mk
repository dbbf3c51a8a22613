# ----------------------------------------------------------------------------
# power.mk    Idle power on the final netlist, four-state check
# ----------------------------------------------------------------------------

POWER_WORK      := $(BUILD)/power
POWER_ODB       ?= $(BUILD)/$(TOP)/final.odb
POWER_JOBS      := 4
POWER_PERIOD    := 13.333
POWER_SEED      := 1
POWER_LIMIT_PCT ?= 15
POWER_BINARY    := $(POWER_WORK)/obj/power_sim
POWER_LIBERTY   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
POWER_MODEL     := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv

FOUR_STATE_WORK := $(BUILD)/four_state

.PHONY: idle-power four-state

# ----------------------------------------------------------------------------
# Final netlist and cell models
# ----------------------------------------------------------------------------

# Fill, tap and diode cells carry no logic and are left out of the netlist.
$(POWER_WORK)/final.v: $(POWER_ODB) scripts/power_netlist.tcl
	mkdir -p $(@D)
	POWER_ODB=$(POWER_ODB) POWER_NETLIST=$@ \
	  openroad -no_splash -threads $(POWER_JOBS) -exit scripts/power_netlist.tcl > $(POWER_WORK)/netlist.log 2>&1 \
	  || (tail -20 $(POWER_WORK)/netlist.log; exit 1)

# Cell models read from the typical Liberty, registers on nonblocking
# assignments, so that a flip-flop behind clock buffers samples the old data
# of one ahead of them. The kit's own models race there under Verilator. The
# clock gate's model is the project's own.
$(POWER_WORK)/cells.v: $(POWER_LIBERTY)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(POWER_LIBERTY); write_verilog -noattr $@"

# ----------------------------------------------------------------------------
# Netlist bench
# ----------------------------------------------------------------------------

# The bench's files are those of design.json. Set both to a copy of tb/ when
# the bench has moved on from the netlist under test.
POWER_BENCH_SOURCES ?= $(call design_field,d["bench"]["files"])
POWER_BENCH_INCLUDE ?= tb

$(POWER_BINARY): $(POWER_WORK)/final.v $(POWER_WORK)/cells.v scripts/power_cells.v scripts/power_stop.sv \
                 scripts/power_coverage.vlt scripts/power_main.cpp $(POWER_MODEL) $(POWER_BENCH_SOURCES) \
                 $(wildcard $(POWER_BENCH_INCLUDE)/*.svh)
	verilator --cc --exe --build --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -Wno-INITIALDLY -Wno-MULTITOP --x-initial unique --x-assign unique --coverage-toggle --coverage-underscore \
	  -j $(POWER_JOBS) --build-jobs $(POWER_JOBS) --prefix Vpower -o power_sim \
	  -I$(POWER_BENCH_INCLUDE) scripts/power_coverage.vlt -v $(POWER_WORK)/cells.v -v scripts/power_cells.v \
	  $(POWER_MODEL) $(POWER_WORK)/final.v $(POWER_BENCH_SOURCES) scripts/power_stop.sv scripts/power_main.cpp \
	  -Mdir $(POWER_WORK)/obj > $(POWER_WORK)/build.log 2>&1 || (tail -40 $(POWER_WORK)/build.log; exit 1)

# The window of each run is the one that the bench prints: the idle run's
# 6,000 core cycles on idle flits and the workload's 20,000-cycle throughput
# window, both after the link is up and the traffic has settled.
$(POWER_WORK)/%.saif: $(POWER_BINARY) scripts/power_window.py
	python3 scripts/power_window.py $(POWER_BINARY) $* $@ --period-ns $(POWER_PERIOD) --seed $(POWER_SEED) \
	  --netlist $(POWER_WORK)/final.v

# ----------------------------------------------------------------------------
# Idle power check
# ----------------------------------------------------------------------------

idle-power: $(POWER_WORK)/idle.saif $(POWER_WORK)/workload.saif
	POWER_ODB=$(POWER_ODB) POWER_SDC=constraints/$(TOP)_func.sdc POWER_SPEF=$(POWER_WORK)/final_tt.spef \
	POWER_SCOPE=riverton_d2d_tb/dut POWER_WORK=$(POWER_WORK) POWER_LIMIT_PCT=$(POWER_LIMIT_PCT) \
	POWER_IDLE_SAIF=$(POWER_WORK)/idle.saif POWER_LOAD_SAIF=$(POWER_WORK)/workload.saif \
	  openroad -no_splash -threads $(POWER_JOBS) -exit scripts/idle_power.tcl 2>&1 | tee $(POWER_WORK)/idle_power.log; \
	  test "$${PIPESTATUS[0]}" -eq 0 && test "$$(tail -n 1 $(POWER_WORK)/idle_power.log)" = "IDLE POWER PASS"

# ----------------------------------------------------------------------------
# Four-state check on the RTL
# ----------------------------------------------------------------------------

four-state:
	python3 scripts/four_state_check.py --work $(FOUR_STATE_WORK)
