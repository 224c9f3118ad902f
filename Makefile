# DESIGN
TOP       := lamoni_chip
DESIGN    := lamoni
FILELIST  := rtl/files.f
BUILD     := build/$(DESIGN)
THREADS   ?= 8
# Cores of the sign-off run (signoff run -j), set here ahead of the back end's
# default of four. At four, the rtl check's tool calls wait for a core behind
# DRC, LVS and the mutants: on run 29's build, one comparison round of the rtl
# check waited 44 minutes beside DRC and LVS, and in the whole runs 28 and 29
# its first reading of the RTL ended unfinished 2 h 53 min after it began and
# the check failed on its second reading. Eight went past the machine's 47 GB
# with another job beside it (flow/backend.mk); six is in between.
SIGNOFF_THREADS ?= 6
KIT_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIGNOFF   := signoff/$(DESIGN).toml
MODES     := func shift bist
SYNTH_SDC := flow/constraints/func.sdc

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk

RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(FILELIST) 2>/dev/null | grep -v '^\s*+' | tr -s ' \t' '\n')

# The standard cells' views are the flow platform's, which the flow and the
# sign-off time with.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
        $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
        $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
        $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# CONTENT KEYS
# A stage is redone when the content of its inputs changes, not their dates:
# each stage's stamp is named by a hash of its inputs and of the stage before.
key = $(firstword $(shell (cat $(2) 2>/dev/null; echo '$(1)') | sha256sum))

SYNTH_INPUTS := $(FILELIST) $(RTL_FILES) rtl/lamoni_pkg.sv tools/synth.tcl tools/tools.mk $(SYNTH_SDC)
FLOOR_INPUTS := flow/config.mk flow/floorplan.tcl flow/padring.tcl flow/scan_swap.tcl flow/macros.tcl \
                flow/check_macros.tcl flow/tracks.tcl flow/fastroute.tcl flow/tapcell.tcl flow/pdn.tcl flow/pad_straps.tcl flow/io_vias.tcl flow/check_supplies.tcl
PLACE_INPUTS := flow/scan_stitch.tcl flow/spare_cells.tcl flow/write_placed.tcl flow/metal_revision.tcl
MODE_INPUTS  := flow/check_sdc.tcl $(foreach mode,$(MODES),flow/constraints/$(mode).sdc)

SYNTH_KEY := $(call key,synth,$(SYNTH_INPUTS))
FLOOR_KEY := $(call key,floorplan $(SYNTH_KEY),$(FLOOR_INPUTS))
PLACE_KEY := $(call key,place $(FLOOR_KEY),$(PLACE_INPUTS))
MODE_KEY  := $(call key,modes $(PLACE_KEY),$(MODE_INPUTS))

STAMPS      := $(BUILD)/stamps
SYNTH_STAMP := $(STAMPS)/synth.$(SYNTH_KEY)
FLOOR_STAMP := $(STAMPS)/floorplan.$(FLOOR_KEY)
PLACE_STAMP := $(STAMPS)/place.$(PLACE_KEY)
MODE_STAMP  := $(STAMPS)/modes.$(MODE_KEY)

SYNTH_DIR := $(BUILD)/synth
FLOW_WORK := $(BUILD)/flow
RESULTS   := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/base
LOGS      := $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/base
REPORTS   := $(BUILD)/reports

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(FLOW_WORK) LAMONI_NETLIST=$(CURDIR)/$(SYNTH_DIR)/synth.v NUM_CORES=$(THREADS) \
       $(FLOW_TOOL_VARS)

# Warnings of the timer that a constraint names nothing.
UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)

help:
	@echo "make synth | synth-units | floorplan | place | check-sdc | check-floorplan | check-floorplan-fails | check-flow-fails"
	@echo "     eqcheck | early | timing | picture | bench | ci | model"
	@echo "     cts | route | gds | clock-check | timing-corners | signoff | views | checks | ir-drop"

# SYNTHESIS
synth: $(SYNTH_STAMP)

$(STAMPS)/synth.%:
	@test -s $(FILELIST) || { echo "synth: $(FILELIST) is missing or empty"; exit 1; }
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) $(STAMPS)
	LAMONI_OUT=$(SYNTH_DIR) LAMONI_UNITS= $(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@test -s $(SYNTH_DIR)/synth.v
	rm -f $(STAMPS)/synth.* && touch $@

# Cells by unit, from a build that keeps the units apart; for the records, not for the flow.
UNITS := link_rx link_tx cdc_fifo hdr_unit lookup buf_ctrl buf_group out_arb xbar out_ctrl \
         spi_port regfile mbist port_reset reset_sync sync_2ff clock_gate clock_mux \
         sram_2p_512x32 sram_1p_64x64
synth-units:
	rm -rf $(BUILD)/units && mkdir -p $(BUILD)/units
	LAMONI_OUT=$(BUILD)/units LAMONI_UNITS="$(UNITS)" $(SYNTHESIZE) > $(BUILD)/units/synth.log 2>&1
	python3 scripts/count_cells.py $(BUILD)/units/synth.v $(TOP) $(SLOW_LIBS) | tee $(BUILD)/units/by_unit.txt

# FLOORPLAN
# Pad ring, die size, scan flops, SRAM ring, rows and power grid.
floorplan: $(FLOOR_STAMP)

$(STAMPS)/floorplan.%: | $(SYNTH_STAMP)
	rm -rf $(FLOW_WORK) && mkdir -p $(RESULTS) $(REPORTS)
	cp $(SYNTH_DIR)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	@! grep -E '$(UNMATCHED)' $(LOGS)/1_synth.log $(LOGS)/2_*.log
	rm -f $(STAMPS)/floorplan.* && touch $@

# PLACEMENT
# Scan chains stitched after a first placement, then global placement; the
# placed design is written as DEF and netlist.
place: $(PLACE_STAMP)

$(STAMPS)/place.%: | $(FLOOR_STAMP)
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	LAMONI_ODB=$(RESULTS)/3_3_place_gp.odb LAMONI_DEF=$(BUILD)/placed.def LAMONI_NETLIST=$(BUILD)/placed.v \
	  $(PNR_RUN) flow/write_placed.tcl > $(REPORTS)/write_placed.log 2>&1
	rm -f $(STAMPS)/place.* && touch $@

# CONSTRAINTS BY MODE
# Every mode's SDC on the placed design: no unmatched name, no unconstrained
# end. The layout reads only func.sdc, so the other modes have a stamp of
# their own and a change to them does not redo the placement.
check-sdc: $(MODE_STAMP)

$(STAMPS)/modes.%: | $(PLACE_STAMP)
	for mode in $(MODES); do \
	  LAMONI_SLOW_LIBS="$(SLOW_LIBS)" LAMONI_ODB=$(RESULTS)/3_3_place_gp.odb \
	  LAMONI_MODE_SDC=flow/constraints/$$mode.sdc LAMONI_REPORT=$(REPORTS)/check_setup_$$mode.txt \
	    $(PNR_RUN) flow/check_sdc.tcl > $(REPORTS)/check_sdc_$$mode.log 2>&1 \
	    || { tail -20 $(REPORTS)/check_sdc_$$mode.log; exit 1; }; \
	  if grep -E '$(UNMATCHED)' $(REPORTS)/check_sdc_$$mode.log; then exit 1; fi; \
	done
	rm -f $(STAMPS)/modes.* && touch $@

# Setup at the slow corner in func on the placed design, before and after repairs made in the report's session.
timing: $(PLACE_STAMP)
	LAMONI_SLOW_LIBS="$(SLOW_LIBS)" LAMONI_ODB=$(RESULTS)/3_3_place_gp.odb LAMONI_MODE_SDC=flow/constraints/func.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) flow/report_timing.tcl > $(REPORTS)/timing_func.txt 2>&1
	@grep '^timing ' $(REPORTS)/timing_func.txt

# CHECKS
check-floorplan: $(PLACE_STAMP)
	LAMONI_ODB=$(RESULTS)/3_3_place_gp.odb LAMONI_SIZE=$(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/base/floorplan_size.txt \
	$(FLOW_SETTINGS) $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.txt | grep -v '^read '

# The same check on a design with known faults must fail and name each one.
check-floorplan-fails: $(PLACE_STAMP)
	LAMONI_ODB=$(RESULTS)/3_3_place_gp.odb LAMONI_SIZE=$(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/base/floorplan_size.txt \
	LAMONI_FAULTS=tests/cases/floorplan_faults.tcl $(FLOW_SETTINGS) \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan_faults.txt 2>&1 \
	  && { echo "check-floorplan passed a design with planted faults"; exit 1; } || true
	@for fault in $$(sed -n 's/^# EXPECT //p' tests/cases/floorplan_faults.tcl); do \
	  grep -q "^FAIL .*$$fault" $(REPORTS)/check_floorplan_faults.txt \
	    || { echo "check-floorplan missed the planted fault: $$fault"; exit 1; }; \
	done
	@echo "check-floorplan failed on every planted fault, as it must"

# The flow's own checks, each on a stage with one planted fault, must stop it.
FAULT_LOG = $(REPORTS)/check_flow_faults
check-flow-fails: $(PLACE_STAMP)
	LAMONI_ODB=$(RESULTS)/2_2_floorplan_macro.odb LAMONI_FAULT=macro LAMONI_CHECK=flow/check_macros.tcl $(FLOW_SETTINGS) \
	  $(PNR_RUN) tests/cases/apply_fault.tcl > $(FAULT_LOG)_macro.txt 2>&1 \
	  && { echo "check_macros passed an illegal macro"; exit 1; } || grep -q 'illegal macro' $(FAULT_LOG)_macro.txt
	LAMONI_ODB=$(RESULTS)/2_4_floorplan_pdn.odb LAMONI_FAULT=supply LAMONI_CHECK=flow/check_supplies.tcl $(FLOW_SETTINGS) \
	  $(PNR_RUN) tests/cases/apply_fault.tcl > $(FAULT_LOG)_supply.txt 2>&1 \
	  && { echo "check_supplies passed an unconnected SRAM"; exit 1; } || grep -q 'FLW-0920' $(FAULT_LOG)_supply.txt
	LAMONI_ODB=$(RESULTS)/2_4_floorplan_pdn.odb LAMONI_FAULT=io_via LAMONI_CHECK=flow/check_supplies.tcl $(FLOW_SETTINGS) \
	  $(PNR_RUN) tests/cases/apply_fault.tcl > $(FAULT_LOG)_io_via.txt 2>&1 \
	  && { echo "check_supplies passed a supply via over a bond pad's own cuts"; exit 1; } || grep -q 'FLW-0921' $(FAULT_LOG)_io_via.txt
	LAMONI_SLOW_LIBS="$(SLOW_LIBS)" LAMONI_ODB=$(RESULTS)/3_3_place_gp.odb LAMONI_MODE_SDC=flow/constraints/func.sdc \
	LAMONI_EXTRA_SDC=tests/cases/unmatched.sdc LAMONI_REPORT=$(FAULT_LOG)_setup.txt \
	  $(PNR_RUN) flow/check_sdc.tcl > $(FAULT_LOG)_sdc.txt 2>&1 \
	  && { echo "check_sdc passed an unconstrained output"; exit 1; } || grep -q 'FLW-0950' $(FAULT_LOG)_sdc.txt
	grep -Eq '$(UNMATCHED)' $(FAULT_LOG)_sdc.txt || { echo "a constraint that names nothing went unseen"; exit 1; }
	LAMONI_SLOW_LIBS="$(SLOW_LIBS)" LAMONI_ODB=$(RESULTS)/3_3_place_gp.odb LAMONI_MODE_SDC=flow/constraints/func.sdc \
	LAMONI_EXTRA_SDC=tests/cases/mosi_rise.sdc LAMONI_REPORT=$(FAULT_LOG)_mosi_setup.txt \
	  $(PNR_RUN) flow/check_sdc.tcl > $(FAULT_LOG)_mosi.txt 2>&1 \
	  && { echo "check_sdc passed spi_mosi timed from the rising edge"; exit 1; } || grep -q 'FLW-0952' $(FAULT_LOG)_mosi.txt
	@echo "the flow's checks stopped an illegal macro, an unconnected SRAM, a supply via over a bond pad's cuts, an unconstrained output, an unmatched name and spi_mosi timed from the rising edge"

FLOW_SETTINGS = $(foreach name,CORE_UTILIZATION_TARGET MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER,\
                  $(name)=$(shell sed -n 's/^export $(name) *= *//p' flow/config.mk))

# Feed points at the core supply pads for the [power] sources of the sign-off configuration.
power-sources: $(PLACE_STAMP)
	LAMONI_ODB=$(RESULTS)/3_3_place_gp.odb $(PNR_RUN) flow/power_sources.tcl 2>&1 | grep '^sources'

eqcheck: $(PLACE_STAMP)
	TOP=$(TOP) FILELIST=$(FILELIST) THREADS=$(THREADS) HINTS=$(SYNTH_DIR)/hints \
	  $(EQUIVALENCE) $(BUILD)/placed.v $(BUILD)/eqcheck

early: $(PLACE_STAMP)
	signoff run $(SIGNOFF) --early $(BUILD)/placed.def

# The bench runs and their line and branch coverage (90% of each).
bench:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage --out $(BUILD)/signoff-bench

# Mutants repeat every bench run for each drawn mutant: about 17 minutes on 8 cores.
mutants:
	signoff run $(SIGNOFF) --only mutants --out $(BUILD)/signoff-mutants -j $(THREADS)

# LAYOUT PICTURE
# The committed picture is written by this target from the placed DEF.
picture: $(PLACE_STAMP)
	klayout -zz -r flow/picture.py -rd placed=$(BUILD)/placed.def -rd lefs="$(LEFS)" \
	  -rd layers=$(PLATFORM_DIR)/sg13g2.lyp -rd out=runs/placed.png

# CONTINUOUS INTEGRATION
ci: bench mutants place check-sdc check-floorplan check-floorplan-fails check-flow-fails eqcheck early

# MODELS
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is missing"; exit 1
endif

# LATER STAGES
include flow/backend.mk
include flow/views.mk

# OWN CHECKS
# After the back end, whose routed netlist and layout several of them read.
include scripts/checks.mk
include scripts/pinout.mk
include scripts/spare_cells.mk
include eco/eco.mk

.PHONY: help synth synth-units floorplan place timing check-floorplan check-floorplan-fails check-flow-fails eqcheck \
        power-sources early bench mutants picture ci model route gds signoff views
