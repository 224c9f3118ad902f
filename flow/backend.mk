# BACK END
# Clock tree, routing, fill cells, the GDS with seal ring and fill, and the
# whole sign-off run. It works in a folder of its own, which starts from a
# copy of the placed design, and keeps its own stamps named by content keys
# in the way of the stages before it.
BACK          := $(BUILD)-back
BACK_WORK     := $(BACK)/flow
BACK_RESULTS  := $(BACK_WORK)/results/ihp-sg13g2/$(DESIGN)/base
BACK_LOGS     := $(BACK_WORK)/logs/ihp-sg13g2/$(DESIGN)/base
BACK_REPORTS  := $(BACK)/reports
BACK_STAMPS   := $(BACK)/stamps
FINAL         := $(BACK)/final
SIGNOFF_OUT   := $(BACK)/signoff
KIT_SCRIPTS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

# SETTINGS BY STAGE
# Drives of 4 and up only: the gated trees came out 0.2 ns shorter than with
# the single and double drives among them.
CLOCK_CELLS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16

# Clock tree: trunk and H-tree from flow/cts.tcl, the tree builder below the
# taps, SRAM clocks, balance and timing repair in flow/cts_repair.tcl.
CTS_SETTINGS := PRE_CTS_TCL=$(CURDIR)/flow/cts.tcl POST_CTS_TCL=$(CURDIR)/flow/cts_repair.tcl \
                SKIP_CTS_REPAIR_TIMING=1 CTS_CLUSTER_SIZE=8 CTS_CLUSTER_DIAMETER=100 \
                CTS_MAX_SKEW=0.3 CTS_MAX_SLEW=0.15 CLOCK_TRUNK_STEP=1000 CLOCK_SRAM_STEP=500 CLOCK_MUX_FIRST_STAGE=4 \
                CTS_BUF_LIST="$(CLOCK_CELLS)" CLOCK_BALANCE_ROUNDS=12 CLOCK_EARLY_WINDOW=0.25 \
                CLOCK_DELAY_CELL=sg13g2_buf_2 CLOCK_LATE_LIMIT=3.35 HOLD_SLACK_MARGIN=0.1

# Mode repair after the tree (flow/mode_repair.tcl): hold in shift, with its
# buffers kept, then setup and hold in func, on placement estimates.
MODE_SETTINGS := MODE_SETUP_MARGIN=0.1 MODE_HOLD_MARGIN=0.1

# Routing: the kit's layer adjustments of 5% (flow/global_route_layers.tcl),
# a second antenna round with margin, fill cells only, since the decap cells
# go in before detailed routing. At 15% and above, global routing of this
# floorplan ended over its adjusted capacity.
# Detailed routing runs in flow/detail_route.tcl and can be ended by hand
# (touch $(BACK)/route.stop), after which its violations are listed.
# Global routing may end with a few hundred tracks over the adjusted
# capacity, all within the free tracks, which detailed routing takes; the
# count is printed before it starts.
# Timing repair after global routing keeps 0.4 ns of setup slack in hand:
# the extracted layout read 0.7 ns worse than the global-route estimate.
# Decap cells before detailed routing (flow/decap.tcl), to the budget in
# doc/plan.rst: capacitance at the slow corner from scripts/decap_cap.sh; a
# fifth of every 20 um piece of free row, and at least two sites, stay free
# for the ECO.
DECAP_SETTINGS := DECAP_CELLS="sg13g2_decap_8 33.8 sg13g2_decap_4 17.1" DECAP_BUDGET_PF=3350 DECAP_PIECE=20 \
                  DECAP_KEEP_SHARE=0.2 DECAP_KEEP_SITES=2 DECAP_CLOCK_DISTANCE=50 DECAP_SRAM_DISTANCE=15 \
                  DECAP_BIN=50 DECAP_DENSE_SHARE=0.1
GLOBAL_ROUTE_ARGS := -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
ROUTE_SETTINGS := GLOBAL_ROUTE_ARGS="$(GLOBAL_ROUTE_ARGS)" SETUP_SLACK_MARGIN=0.4 PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/global_route_layers.tcl POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route.tcl ROUTE_STOP=$(CURDIR)/$(BACK)/route.stop \
                  FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1"

# Routed ECO: hold repair on the extracted layout in shift, then setup and
# hold in func, each with the nets it touched routed again and the wires
# extracted after that route (flow/eco.tcl). Most shift hold buffers are in
# before routing, so the shift round touches few nets. A further round runs
# only where the one before left a miss, timing or a slew or capacitance
# miss inside the chip: each reroute lengthens a few nets round crowded
# places, and on the layout of 851b4bc the func misses went 231, 53, 20, 8,
# 2 over five rounds of 8,257, 121, 64, 20 and 18 nets. On release 1.1's
# first layout the inner slew and capacitance misses went 384, 105, 41, 49,
# 22 and 18 over five rounds of 2,090, 708, 593, 180 and 43 nets, and six of
# those nets stayed over the limit. At eight rounds the misses were gone but
# setup read -0.19 ns, since each reroute of a few nets through the crowded
# spot east of the core's middle could cost a path up to 2 ns; a ninth round
# of 16 nets, run on that database, ended with neither. So up to twelve
# rounds run, the loop ending at the first round that leaves no miss.
# Design repair works on the router's estimates, which read some nets up to
# 10% lighter than extraction, so it keeps that margin. Nets with a crowded
# wire point are written again as chains from their driver after each route
# (flow/order_wires.tcl).
# Setup repair there prices 1% of period at 30% of area (the tool's advice
# for a core with room), not at the default 1.2%. Its hold margin lies below
# that of the repairs before routing, which read on estimates: at the same
# 0.1 ns the shift round padded again thousands of ends that had come out of
# extraction a few picoseconds short of it, and their rerouting cost func
# setup 1.5 ns.
ECO_SETTINGS := ECO_SETUP_MARGIN=0.15 ECO_HOLD_MARGIN=0.05 ECO_AREA_PER_PERIOD=30 ECO_ROUNDS=12 ECO_SLEW_MARGIN=10

BACK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            WORK_HOME=$(CURDIR)/$(BACK_WORK) LAMONI_NETLIST=$(CURDIR)/$(BACK_RESULTS)/1_2_yosys.v \
            NUM_CORES=$(THREADS) $(FLOW_TOOL_VARS) $(CTS_SETTINGS) $(ROUTE_SETTINGS)

# The clock paths' slew limit is the SDC's max transition in func.
CLOCK_MAX_SLEW = $(shell sed -n 's/^set_max_transition \([0-9.]*\) .*/\1/p' flow/constraints/func.sdc)
CLOCK_CHECK = LAMONI_SLOW_LIBS="$(SLOW_LIBS)" LAMONI_MODE_SDC=flow/constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
              CLOCK_MAX_INSERTION=3.5 CLOCK_MAX_SKEW=0.6 CLOCK_MAX_SLEW=$(CLOCK_MAX_SLEW) $(PNR_RUN) scripts/clock_check.tcl

# CONTENT KEYS
CTS_INPUTS   := flow/backend.mk flow/cts.tcl flow/cts_repair.tcl flow/mode_repair.tcl flow/constraints/shift.sdc
ROUTE_INPUTS := flow/global_route_layers.tcl flow/route.tcl flow/decap.tcl flow/detail_route.tcl flow/eco.tcl flow/order_wires.tcl flow/extract_corners.tcl \
                flow/spef_scale.py flow/constraints/shift.sdc
GDS_INPUTS   := flow/seal_fill.py

CTS_KEY   := $(call key,cts $(PLACE_KEY),$(CTS_INPUTS))
ROUTE_KEY := $(call key,route $(CTS_KEY),$(ROUTE_INPUTS))
GDS_KEY   := $(call key,gds $(ROUTE_KEY),$(GDS_INPUTS))

CTS_STAMP   := $(BACK_STAMPS)/cts.$(CTS_KEY)
ROUTE_STAMP := $(BACK_STAMPS)/route.$(ROUTE_KEY)
GDS_STAMP   := $(BACK_STAMPS)/gds.$(GDS_KEY)

# The placed design that the back end starts from; another placed folder of
# the same netlist can stand in for a trial of the floorplan.
BACK_FROM ?= $(RESULTS)

# CLOCK TREE
# The placed design is copied in, resized and legalized as the stock flow
# does, then the tree is built and timing repaired against the SDC read
# again. The clock check runs on placement estimates here, for the record.
cts: $(CTS_STAMP)

$(BACK_STAMPS)/cts.%: | $(PLACE_STAMP)
	rm -rf $(BACK_WORK) && mkdir -p $(BACK_RESULTS) $(BACK_REPORTS) $(BACK_STAMPS)
	cp $(BACK_FROM)/1_2_yosys.v $(BACK_FROM)/1_2_yosys.sdc $(BACK_FROM)/2_floorplan.sdc $(BACK_FROM)/3_3_place_gp.odb $(BACK_RESULTS)/
	$(BACK_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	cp flow/constraints/shift.sdc $(BACK_RESULTS)/4_2_shift.sdc
	$(BACK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/mode_repair.tcl RUN_LOG_NAME_STEM=4_2_shift_hold $(MODE_SETTINGS) \
	  MODE_INPUT=4_cts.odb MODE_SDC=4_2_shift.sdc MODE_SETUP=0 MODE_KEEP=1 MODE_OUTPUT=4_2_shift_hold.odb
	grep -E '^mode_repair:|^(wns|tns) max|^worst slack' $(BACK_LOGS)/4_2_shift_hold.log | tail -8
	$(BACK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/mode_repair.tcl RUN_LOG_NAME_STEM=4_3_func $(MODE_SETTINGS) \
	  MODE_INPUT=4_2_shift_hold.odb MODE_SDC=4_cts.sdc MODE_SETUP=1 MODE_KEEP=0 MODE_OUTPUT=4_3_func.odb
	grep -E '^mode_repair:|^(wns|tns) max|^worst slack' $(BACK_LOGS)/4_3_func.log | tail -8
	cp $(BACK_RESULTS)/4_3_func.odb $(BACK_RESULTS)/4_cts.odb
	LAMONI_ODB=$(BACK_RESULTS)/4_cts.odb $(CLOCK_CHECK) > $(BACK_REPORTS)/clock_check_cts.txt 2>&1 || true
	grep '^clock_check: insertion' $(BACK_REPORTS)/clock_check_cts.txt
	rm -f $(BACK_STAMPS)/cts.* && touch $@

# ROUTING
# Global route, repairs, antennas, detailed route and fill cells. Global
# routing stops the flow by itself where congestion is left after its rounds
# (GRT-0116); what it let through is printed before detailed routing starts.
route: $(ROUTE_STAMP)

$(BACK_STAMPS)/route.%: | $(CTS_STAMP)
	$(BACK_FLOW) do-5_1_grt
	grep -E 'GRT-90(12|14|16)|^Total ' $(BACK_LOGS)/5_1_grt.log | tail -4
	rm -f $(BACK)/route.stop
	$(BACK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route $(DECAP_SETTINGS)
	grep '^decap:' $(BACK_LOGS)/5_2_route.log
	grep -E 'Number of violations' $(BACK_LOGS)/5_2_route.log | tail -1
	cp $(BACK_RESULTS)/5_2_route.odb $(BACK_RESULTS)/5_2_detail.odb
	cp flow/constraints/shift.sdc $(BACK_RESULTS)/5_2_eco_shift.sdc
	$(BACK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_shift $(ECO_SETTINGS) \
	  ECO_INPUT=5_2_detail.odb ECO_SDC=5_2_eco_shift.sdc ECO_SETUP=0 ECO_OUTPUT=5_2_eco_shift.odb
	grep -E '^eco:|^(wns|tns) max|^worst slack|Number of violations' $(BACK_LOGS)/5_2_eco_shift.log | tail -16
	$(BACK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_func $(ECO_SETTINGS) \
	  ECO_INPUT=5_2_eco_shift.odb ECO_SDC=5_1_grt.sdc ECO_SETUP=1 ECO_OUTPUT=5_2_route.odb
	grep -E '^eco:|^(wns|tns) max|^worst slack|Number of violations' $(BACK_LOGS)/5_2_eco_func.log | tail -16
	$(BACK_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	rm -f $(BACK_STAMPS)/route.* && touch $@

# GDS
# The flow's final report and merge, then the kit's seal ring and TopMetal
# fill and our own Activ, GatPoly and Metal1 to Metal5 fill. The DEF beside it
# is the flow's final one.
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
gds: $(GDS_STAMP)

$(BACK_STAMPS)/gds.%: | $(ROUTE_STAMP)
	$(BACK_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(FINAL)
	cp $(BACK_RESULTS)/6_final.def $(FINAL)/$(DESIGN).def
	die=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit; exit}' $(FINAL)/$(DESIGN).def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(BACK_RESULTS)/6_final.gds \
	  -rd width=$$die -rd height=$$die -rd output=$(BACK)/sealed.gds > $(BACK_REPORTS)/sealring.log 2>&1
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(BACK)/top_metal_fill.gds -rd no_activ -rd no_metal \
	  $(BACK)/sealed.gds > $(BACK_REPORTS)/top_metal_fill.log 2>&1
	klayout -zz -r flow/seal_fill.py -rd input=$(BACK)/top_metal_fill.gds -rd output=$(FINAL)/$(DESIGN).gds \
	  2>&1 | tee $(BACK_REPORTS)/fill.log
	rm -f $(BACK_STAMPS)/gds.* && touch $@

# CLOCK TRUNK
# Rule, widths, gaps, currents and coupling of the clk_core trunk nets on the
# routed layout, at the slow and typical corners. It fails where a net's
# average current is over the kit's limit for its narrowest upper-layer wire.
clock-trunk: $(ROUTE_STAMP)
	mkdir -p $(BACK_REPORTS)
	for corner in slow typ; do \
	  libs="$(SLOW_LIBS)"; factor=1.12; volts=1.08; [ $$corner = typ ] && { libs="$(TYP_LIBS)"; factor=1.0; volts=1.2; }; \
	  LAMONI_LIBS="$$libs" LAMONI_RC_FACTOR=$$factor LAMONI_MODE_SDC=flow/constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  LAMONI_ODB=$(BACK_RESULTS)/5_route.odb LAMONI_SPEF_DIR=$(BACK_REPORTS)/spef_trunk_$$corner \
	    $(PNR_RUN) scripts/clock_trunk.tcl > $(BACK_REPORTS)/clock_trunk_$$corner.txt 2>&1 || { tail -3 $(BACK_REPORTS)/clock_trunk_$$corner.txt; exit 1; }; \
	  python3 scripts/trunk_currents.py $(BACK_REPORTS)/clock_trunk_$$corner.txt $(BACK_REPORTS)/spef_trunk_$$corner/single.spef $$volts 120 \
	    | tee $(BACK_REPORTS)/trunk_currents_$$corner.txt; \
	done

# CLOCK CHECK
# Insertion and skew of clk_core on the routed, extracted layout.
clock-check: $(ROUTE_STAMP)
	LAMONI_ROUTED=1 LAMONI_ODB=$(BACK_RESULTS)/5_route.odb LAMONI_SPEF_DIR=$(BACK_REPORTS)/spef_clock $(CLOCK_CHECK) 2>&1 | tee $(BACK_REPORTS)/clock_check.txt | grep '^clock_check'

# The same check on the placed design, which has no tree, must fail.
clock-check-fails: $(CTS_STAMP)
	LAMONI_ODB=$(BACK_RESULTS)/3_place.odb $(CLOCK_CHECK) > $(BACK_REPORTS)/clock_check_fails.txt 2>&1 \
	  && { echo "clock-check passed a design without a clock tree"; exit 1; } || true
	grep -q '^clock_check: FAIL' $(BACK_REPORTS)/clock_check_fails.txt
	@echo "clock-check failed on the placed design without a tree, as it must"

# BOARD NODES
# The sign-off command takes an output pad's own pad pin as board-facing,
# but not the port and bond pad on the same node. Each such node's load must
# lie within the pad's transition tables, its slews within their values, and
# port and bond pad must read one slew, at the slow corner on extracted wires.
IO_SLOW_LIB := $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
BOARD_NETS = LAMONI_SLOW_LIBS="$(SLOW_LIBS)" LAMONI_BOND_LIB=signoff/views/bondpad_70x70.lib PLATFORM_DIR=$(PLATFORM_DIR) \
             LAMONI_ODB=$(BACK_RESULTS)/6_final.odb LAMONI_SPEF_DIR=$(BACK_REPORTS)/spef_board $(PNR_RUN) scripts/board_nets.tcl
board-nets: $(GDS_STAMP)
	LAMONI_MODE_SDC=flow/constraints/func.sdc $(BOARD_NETS) > $(BACK_REPORTS)/board_nets.log 2>&1 || { tail -5 $(BACK_REPORTS)/board_nets.log; exit 1; }
	python3 scripts/board_nets.py $(BACK_REPORTS)/board_nets.log $(IO_SLOW_LIB) | tee $(BACK_REPORTS)/board_nets.txt | tail -1

# The link outputs loaded with 40 pF, beyond the pad's tables, must fail.
board-nets-fails: $(GDS_STAMP)
	sed 's/^set_load 10.0 \[get_ports link_tx\*\]/set_load 40.0 [get_ports link_tx*]/' flow/constraints/func.sdc > $(BACK_REPORTS)/board_nets_fails.sdc
	! cmp -s flow/constraints/func.sdc $(BACK_REPORTS)/board_nets_fails.sdc
	LAMONI_MODE_SDC=$(BACK_REPORTS)/board_nets_fails.sdc $(BOARD_NETS) > $(BACK_REPORTS)/board_nets_fails.log 2>&1
	! python3 scripts/board_nets.py $(BACK_REPORTS)/board_nets_fails.log $(IO_SLOW_LIB) > $(BACK_REPORTS)/board_nets_fails.txt
	grep -m 1 '^FAIL board-nets: link_tx' $(BACK_REPORTS)/board_nets_fails.txt
	@echo "board-nets failed on link outputs loaded beyond the pad's tables, as it must"

# SIGNAL LAYERS
# No signal wire above the top routing layer; port pins above it only on the
# bond pads. The sign-off's routing check counts those port pins as routing.
check-signal-layers: $(GDS_STAMP)
	python3 scripts/check_signal_layers.py $(FINAL)/$(DESIGN).def $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk) \
	  | tee $(BACK_REPORTS)/signal_layers.txt

# The final DEF with one signal segment moved to TopMetal2 must fail.
check-signal-layers-fails: $(GDS_STAMP)
	awk 'BEGIN { done = 0 } /^NETS/ { nets = 1 } nets && !done && /ROUTED Metal3/ { sub(/ROUTED Metal3/, "ROUTED TopMetal2"); done = 1 } { print }' \
	  $(FINAL)/$(DESIGN).def > $(BACK_REPORTS)/signal_layers_fault.def
	! python3 scripts/check_signal_layers.py $(BACK_REPORTS)/signal_layers_fault.def Metal5
	@echo "check-signal-layers failed on a signal wire moved to TopMetal2, as it must"

# TIMING BY MODE AND CORNER
# Setup and hold of a stage's layout in every mode at the slow and the fast
# corner (make timing-corners TIMING_STAGE=4_cts, or 5_route on extracted wires).
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
TIMING_STAGE ?= 5_route
timing-corners:
	for mode in $(MODES); do for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; factor=1.12; [ $$corner = fast ] && { libs="$(FAST_LIBS)"; factor=0.88; }; \
	  LAMONI_LIBS="$$libs" LAMONI_ODB=$(BACK_RESULTS)/$(TIMING_STAGE).odb LAMONI_MODE_SDC=flow/constraints/$$mode.sdc \
	  LAMONI_LABEL="$(TIMING_STAGE) $$mode $$corner" PLATFORM_DIR=$(PLATFORM_DIR) \
	  LAMONI_SPEF_DIR=$(BACK_REPORTS)/spef_$${mode}_$$corner LAMONI_RC_FACTOR=$$factor \
	  $(if $(filter 5_route,$(TIMING_STAGE)),LAMONI_ROUTED=1) \
	    $(PNR_RUN) flow/report_corners.tcl > $(BACK_REPORTS)/timing_$(TIMING_STAGE)_$${mode}_$$corner.txt 2>&1; \
	  grep '^timing ' $(BACK_REPORTS)/timing_$(TIMING_STAGE)_$${mode}_$$corner.txt \
	    || { tail -5 $(BACK_REPORTS)/timing_$(TIMING_STAGE)_$${mode}_$$corner.txt; exit 1; }; \
	done; done

# SIGN-OFF
# A whole run on the final DEF and GDS, from a copy of the configuration
# whose [files] name them and the netlist that was placed, and whose supply
# feed points are printed again from this layout, since they move with the die.
# Time-outs are tripled for the size of the chip, and the kit's extra rules
# are left out as at a release, which the run prints. SIGNOFF_RECORD=--record
# writes the run's figures to runs/signoff.csv. The sign-off run has its own
# thread count: at eight, with DRC, LVS and the mutants side by side and another
# job on the machine, it went past its 47 GB three times, and at four it ended in
# 2.3 hours.
# The project's own checks run beside it, each even when another fails:
# clock insertion, skew and clock slew on the routed layout, the board nodes
# of the output pads, every mode's SDC on the placed design, signal layers of
# the final DEF, utilization at the first floorplan, the pinout against the
# edge table, gate share, power ratios and SRAM enables while idle on the
# routed netlist, unknown outputs after reset, the scan shift on the placed
# and the routed netlist and the BIST run with planted faults. The kit's
# decks on cuts of the GDS round its I/O cells and SRAMs (the sign-off
# command reads no cut inside a pad and takes the kit's macros as black
# boxes) run after the sign-off run, not beside it: the sign-off run alone
# peaks near 39 GB of the machine's 47, and four of the decks' parts beside
# it took the machine to 41.4 GB (runs/31-make-signoff.rst). Their results
# are gathered in $(BACK_REPORTS)/own_checks.txt.
SIGNOFF_COPY   := $(BACK)/$(DESIGN).toml
SIGNOFF_RECORD ?=
SIGNOFF_THREADS ?= 4
OWN_CHECKS     := clock-check clock-trunk board-nets check-sdc check-signal-layers check-floorplan pinout gate-share power-estimate \
                  sram-idle xcheck scan-shift scan-shift-final bist-fault spare-cells
OWN_AFTER      := cut-drc
signoff: $(GDS_STAMP)
	mkdir -p $(BACK_REPORTS)
	( for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(BACK_REPORTS)/own_$$check.log 2>&1; then echo "PASS $$check"; else echo "FAIL $$check"; fi; \
	  done > $(BACK_REPORTS)/own_checks.txt ) & own=$$!; \
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	wait $$own || status=1; \
	for check in $(OWN_AFTER); do \
	  if $(MAKE) --no-print-directory $$check > $(BACK_REPORTS)/own_$$check.log 2>&1; then echo "PASS $$check"; else echo "FAIL $$check"; fi; \
	done >> $(BACK_REPORTS)/own_checks.txt; \
	cat $(BACK_REPORTS)/own_checks.txt; \
	[ $$(grep -c '^PASS' $(BACK_REPORTS)/own_checks.txt) -eq $(words $(OWN_CHECKS) $(OWN_AFTER)) ] || status=1; \
	exit $$status

signoff-run: $(GDS_STAMP)
	LAMONI_ODB=$(BACK_RESULTS)/3_place.odb $(PNR_RUN) flow/power_sources.tcl 2>&1 | grep '^sources' > $(BACK)/sources.txt
	sed -e 's|^synth = .*|synth = "$(BACK_RESULTS)/1_2_yosys.v"|' \
	    -e 's|^def = .*|def = "$(FINAL)/$(DESIGN).def"|' -e 's|^gds = .*|gds = "$(FINAL)/$(DESIGN).gds"|' \
	    -e 's|^design = .*|&\npatience = 3|' -e '/^sources\.VDD/r $(BACK)/sources.txt' -e '/^sources\./d' \
	    $(SIGNOFF) > $(SIGNOFF_COPY)
	printf '\n[decks]\nextra_rules = false\n' >> $(SIGNOFF_COPY)
	signoff run $(SIGNOFF_COPY) --out $(SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) 2>&1 | tee $(BACK_REPORTS)/signoff.log

# LAYOUT PICTURE
# The committed picture of the routed chip, from the final DEF without fill.
layout-picture: $(GDS_STAMP)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_picture.py -rd routed=$(FINAL)/$(DESIGN).def -rd lefs="$(LEFS)" \
	  -rd size=600 -rd out=runs/layout.png

.PHONY: cts route gds clock-trunk signoff signoff-run layout-picture board-nets board-nets-fails check-signal-layers check-signal-layers-fails clock-check clock-check-fails timing-corners
