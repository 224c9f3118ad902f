# PROJECT CHECKS
# Targets that the sign-off command does not measure: gate share, power ratios,
# SRAM enables while idle, unknown outputs after reset and the scan shift. Each
# has a *-fails twin that runs the same check on a known bad input and must see
# it fail. Netlists are copied into CHECKS first, since the flow rewrites its own.
# Gate share, power and SRAM enables work on the routed layout of BACK, which
# need not be built here (BACK=folder of another back end's run).
CHECKS      ?= $(BUILD)/checks
CHECK_KIT   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SIM   ?= tools/four_state_sim.sh
CHECK_JOBS  ?= 4

TYP_LIBS := $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(CHECK_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
            $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
            $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
SRAM_MODELS := $(foreach model,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
                 RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist,\
                 $(CHECK_KIT)/sg13g2_sram/verilog/$(model).v)
BENCH_FILES := $(addprefix $(CHECKS)/,tb/ref_model.sv tb/link_agent.sv tb/spi_agent.sv tb/lamoni_tb.sv)

# NETLISTS
# Taken as the flow left them (make synth, make place). The record beside each
# copy says whether the flow's stamp still matches the sources.
stamp_state = $(if $(wildcard $(1)),current,not current: the sources have changed since)

$(CHECKS)/synth.v: $(SYNTH_DIR)/synth.v
	mkdir -p $(CHECKS)
	cp $< $@
	{ git rev-parse HEAD; echo "synthesis $(call stamp_state,$(SYNTH_STAMP))"; \
	  git status --porcelain -- rtl tools/synth.tcl; } > $(CHECKS)/synth.commit

$(CHECKS)/placed.v: $(BUILD)/placed.v
	mkdir -p $(CHECKS)
	cp $< $@
	{ git rev-parse HEAD; echo "placement $(call stamp_state,$(PLACE_STAMP))"; \
	  git status --porcelain -- rtl flow; } > $(CHECKS)/placed.commit

$(SYNTH_DIR)/synth.v $(BUILD)/placed.v:
	@echo "FAIL: no netlist at $@ (make synth, make place)"; exit 1

# The routed netlist is taken from the file alone, without the back end's
# stamps, so that a layout built elsewhere can be checked (BACK=FOLDER).
$(CHECKS)/final.v: $(BACK_RESULTS)/6_final.v
	mkdir -p $(CHECKS)
	cp $< $@
	{ git rev-parse HEAD; echo "routing $(call stamp_state,$(ROUTE_STAMP))"; \
	  echo "source $(abspath $<)"; date -u -r $< +%FT%TZ; sha256sum $< | cut -d' ' -f1; } > $(CHECKS)/final.commit

$(BACK_RESULTS)/6_final.v:
	@echo "FAIL: no routed netlist at $@ (make route, or BACK=FOLDER)"; exit 1

# The final netlist after the clock tree, scan and repair, the SDC, and the
# parasitics of the flow's extraction at nominal RC, which is the typical
# corner. They are taken by file, not by the back end's stamps, and copied
# again whenever the path, size or date of one of them changes, so that a
# BACK of another layout is never mixed with an older copy. The final netlist
# holds no fill, tap or decap cells, so it simulates as written. The final
# DEF holds them, and gives the leakage of the cells that the netlist lacks.
ROUTED        := $(CHECKS)/routed
ROUTED_NAMES  := 6_final.v 6_final.sdc 6_final.spef 6_final.def
ROUTED_FILES  := $(addprefix $(ROUTED)/,$(ROUTED_NAMES))
FINAL_NETLIST := $(ROUTED)/6_final.v

$(ROUTED)/source.txt: FORCE
	@for name in $(ROUTED_NAMES); do test -f $(BACK_RESULTS)/$$name \
	  || { echo "FAIL: no routed layout: $(BACK_RESULTS)/$$name is missing (make gds, or BACK=folder of a routed back end)"; exit 1; }; done
	@mkdir -p $(ROUTED)
	@ls -lL --time-style=full-iso $(addprefix $(abspath $(BACK_RESULTS))/,$(ROUTED_NAMES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ROUTED_FILES): $(ROUTED)/source.txt
	cp $(BACK_RESULTS)/$(notdir $@) $@

FORCE:

# Both runs of the power estimate use one copy of the bench.
$(CHECKS)/tb/%.sv: tb/%.sv
	mkdir -p $(CHECKS)/tb
	cp $< $@

$(CHECKS)/cells.v: scripts/power_ratio.py
	mkdir -p $(CHECKS)
	python3 scripts/power_ratio.py models $(filter %stdcell_typ_1p20V_25C.lib %io_typ_1p2V_3p3V_25C.lib,$(TYP_LIBS)) -o $@

# GATE SHARE
# On the final netlist, through the clock tree's buffers and inverters.
gate-share: $(FINAL_NETLIST)
	python3 scripts/gate_share.py $< $(TYP_LIBS) | tee $(CHECKS)/gate_share.txt

# The port input gates turned into buffers must bring the share below its target.
gate-share-fails: $(FINAL_NETLIST)
	perl -0pe 's{sg13g2_slgcp_1(\s+\\\S*u_gate_in\S*\s+)\(([^;]*?)\);}{my ($$name, $$pins) = ($$1, $$2); my ($$out) = $$pins =~ /\.GCLK\(([^)]*)\)/; my ($$in) = $$pins =~ /\.CLK\(([^)]*)\)/; "sg13g2_buf_1$${name}(.X($$out), .A($$in));"}ge' \
	  $< > $(CHECKS)/final_ungated.v
	test "$$(grep -c 'sg13g2_buf_1 .*u_gate_in' $(CHECKS)/final_ungated.v)" = 32
	! python3 scripts/gate_share.py $(CHECKS)/final_ungated.v $(TYP_LIBS) | tee $(CHECKS)/gate_share_fails.txt
	@echo "gate-share failed on a netlist without the port input gates, as it must"

# POWER
# Netlist runs of the bench on the final netlist, with a SAIF trace of each
# run's window. A first run of the same netlist in the four-state simulator
# with the kit's models gives the window, and the traced run must print the
# same one. The router then reads the netlist, the SDC and the parasitics,
# and reports power by group at the typical corner. The decap cells are in
# the final DEF only: their Liberty leakage is added to every run.
POWER_RUNS := idle busy8 workload
run_args    = $(shell python3 -c "import json,sys; r=[p for p in json.load(open('design.json'))['bench']['plusargs'] if p.split()[0]=='+test=$(1)']; print(r[0] if r else '')")
run_window  = $(if $(filter workload,$(1)),token_period,$(if $(filter busy8,$(1)),busy8_token_period,idle))

$(CHECKS)/window_files.f: $(FINAL_NETLIST) $(BENCH_FILES)
	mkdir -p $(CHECKS)
	{ echo "$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  echo "-v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	  echo "-v $(CHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v"; \
	  for model in $(SRAM_MODELS); do echo "-v $$model"; done; \
	  echo $(FINAL_NETLIST); \
	  for file in $(BENCH_FILES); do echo $$file; done; } > $@

$(CHECKS)/window_%.log: $(CHECKS)/window_files.f
	@test -n "$(call run_args,$*)" || { echo "FAIL power-estimate: design.json has no run +test=$*"; exit 1; }
	$(CHECK_SIM) lamoni_tb 1 $< $@ $(call run_args,$*) +period_ns=8.333 || { tail -20 $@; exit 1; }
	@grep -q '^BENCH PASS' $@ || { echo "FAIL power-estimate: the first netlist run $* did not pass"; grep 'FAIL' $@ | head; exit 1; }

$(CHECKS)/netlist_sim/Vlamoni_tb: $(FINAL_NETLIST) $(CHECKS)/cells.v scripts/power_ratio.cpp $(BENCH_FILES)
	verilator --cc --exe --build --timing --trace-saif --trace-underscore --x-initial unique --x-assign unique \
	  -j $(CHECK_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
	  --top-module lamoni_tb -Mdir $(CHECKS)/netlist_sim -o Vlamoni_tb \
	  $(CHECKS)/cells.v $(SRAM_MODELS) $(FINAL_NETLIST) $(BENCH_FILES) scripts/power_ratio.cpp \
	  > $(CHECKS)/netlist_sim.log 2>&1 || { grep -m 20 '%Error' $(CHECKS)/netlist_sim.log; exit 1; }

$(CHECKS)/net_%.saif: $(CHECKS)/netlist_sim/Vlamoni_tb $(CHECKS)/window_%.log
	window="$$(python3 scripts/power_ratio.py window $(CHECKS)/window_$*.log $(call run_window,$*))" \
	  || { echo "$$window"; exit 1; }; \
	set -- $$window; \
	$(CHECKS)/netlist_sim/Vlamoni_tb $(call run_args,$*) +period_ns=8.333 +verilator+rand+reset+2 \
	  +saif_from_ns=$$1 +saif_to_ns=$$2 +saif_file=$(CHECKS)/net_$*.raw.saif > $(CHECKS)/net_$*.log 2>&1 \
	  || { tail -20 $(CHECKS)/net_$*.log; echo "FAIL power-estimate: netlist run $* failed"; exit 1; }
	@grep -q '^BENCH PASS' $(CHECKS)/net_$*.log || { echo "FAIL power-estimate: netlist run $* did not pass its bench"; exit 1; }
	@diff <(grep '^FIGURE $(call run_window,$*)_' $(CHECKS)/window_$*.log) <(grep '^FIGURE $(call run_window,$*)_' $(CHECKS)/net_$*.log) \
	  || { echo "FAIL power-estimate: the netlist run $* moved its window"; exit 1; }
	python3 scripts/power_ratio.py saif $(CHECKS)/net_$*.log $(CHECKS)/net_$*.raw.saif $@
	rm -f $(CHECKS)/net_$*.raw.saif

$(CHECKS)/power_%.txt: $(CHECKS)/net_%.saif $(ROUTED_FILES) scripts/power_ratio.tcl
	LAMONI_LIBS="$(TYP_LIBS)" LAMONI_NETLIST=$(FINAL_NETLIST) LAMONI_SDC=$(ROUTED)/6_final.sdc \
	LAMONI_SPEF=$(ROUTED)/6_final.spef LAMONI_SAIF=$< \
	LAMONI_WINDOW="$$(python3 scripts/power_ratio.py window $(CHECKS)/window_$*.log $(call run_window,$*))" \
	  $(PNR_RUN) scripts/power_ratio.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }

LAYOUT_CELLS = layout=$(ROUTED)/6_final.def netlist=$(FINAL_NETLIST) liberty=$(filter %stdcell_typ_1p20V_25C.lib,$(TYP_LIBS))

power-estimate: $(foreach run,$(POWER_RUNS),$(CHECKS)/power_$(run).txt) $(ROUTED)/6_final.def $(FINAL_NETLIST)
	python3 scripts/power_ratio.py report $(CHECKS)/power_estimate.txt \
	  $(foreach run,$(POWER_RUNS),$(run)=$(CHECKS)/power_$(run).txt) $(LAYOUT_CELLS)

# The full-load report given as the idle one, a missing run, a full-load
# report without its parasitics, and a final DEF without its cells must each
# fail.
power-estimate-fails: $(foreach run,$(POWER_RUNS),$(CHECKS)/power_$(run).txt) $(ROUTED)/6_final.def $(FINAL_NETLIST)
	! python3 scripts/power_ratio.py report $(CHECKS)/power_estimate_fails.txt idle=$(CHECKS)/power_workload.txt \
	  busy8=$(CHECKS)/power_busy8.txt workload=$(CHECKS)/power_workload.txt $(LAYOUT_CELLS)
	! python3 scripts/power_ratio.py report $(CHECKS)/power_estimate_fails.txt idle=$(CHECKS)/power_idle.txt \
	  busy8=$(CHECKS)/power_busy8.txt $(LAYOUT_CELLS)
	grep -v '^Found .* unannotated drivers' $(CHECKS)/power_workload.txt > $(CHECKS)/power_workload_unwired.txt
	! python3 scripts/power_ratio.py report $(CHECKS)/power_estimate_fails.txt idle=$(CHECKS)/power_idle.txt \
	  busy8=$(CHECKS)/power_busy8.txt workload=$(CHECKS)/power_workload_unwired.txt $(LAYOUT_CELLS)
	sed '/^COMPONENTS /,/^END COMPONENTS/d' $(ROUTED)/6_final.def > $(CHECKS)/final_without_cells.def
	! python3 scripts/power_ratio.py report $(CHECKS)/power_estimate_fails.txt \
	  $(foreach run,$(POWER_RUNS),$(run)=$(CHECKS)/power_$(run).txt) $(LAYOUT_CELLS:$(ROUTED)/6_final.def=$(CHECKS)/final_without_cells.def)
	@echo "power-estimate failed on full-load activity as idle, a missing run, no parasitics and no layout cells, as it must"

# SRAM ENABLES WHILE IDLE
sram-idle: $(CHECKS)/net_idle.saif
	python3 scripts/sram_idle.py $(FINAL_NETLIST) $< | tee $(CHECKS)/sram_idle.txt

# The full-load run's trace, in which the SRAMs work, must fail.
sram-idle-fails: $(CHECKS)/net_workload.saif
	! python3 scripts/sram_idle.py $(FINAL_NETLIST) $< > $(CHECKS)/sram_idle_fails.txt
	@grep -m 3 FAIL $(CHECKS)/sram_idle_fails.txt
	@echo "sram-idle failed on the full-load trace, as it must"

# STATIC IR DROP
# Printed from the reports of the last sign-off run, whose grid analysis takes
# the full-load run's window for its activity.
ir-drop:
	python3 scripts/ir_drop.py $(SIGNOFF_OUT)/ir | tee $(CHECKS)/ir_drop.txt

# UNKNOWN OUTPUTS AFTER RESET
# On the RTL and on the synthesized netlist, each with the kit's models.
xcheck: $(CHECKS)/synth.v
	XCHECK_SIM=$(CHECK_SIM) bash scripts/xcheck.sh $(CHECKS)/xcheck_rtl $(FILELIST)
	mkdir -p $(CHECKS)/xcheck_netlist && echo $(CHECKS)/synth.v > $(CHECKS)/xcheck_netlist/files.f
	XCHECK_SIM=$(CHECK_SIM) bash scripts/xcheck.sh $(CHECKS)/xcheck_netlist $(CHECKS)/xcheck_netlist/files.f

# The netlist with the reset of one link output flop tied off must fail.
xcheck-fails: $(CHECKS)/synth.v
	mkdir -p $(CHECKS)/xcheck_fault
	perl -0pe 's/(u_core\.g_port\[5\]\.u_link_tx\.out_q\S*\s+\((?:[^;]*?))\.RESET_B\([^)]*\)/$$1.RESET_B(1\x27b1)/' \
	  $< > $(CHECKS)/xcheck_fault/synth.v
	! cmp -s $< $(CHECKS)/xcheck_fault/synth.v
	echo $(CHECKS)/xcheck_fault/synth.v > $(CHECKS)/xcheck_fault/files.f
	! XCHECK_SIM=$(CHECK_SIM) bash scripts/xcheck.sh $(CHECKS)/xcheck_fault $(CHECKS)/xcheck_fault/files.f
	@echo "xcheck failed on a link output flop without reset, as it must"

# SCAN SHIFT
scan-shift: $(CHECKS)/placed.v $(CHECKS)/cells.v
	SCAN_SIM=$(CHECK_SIM) bash scripts/scan_shift.sh $(CHECKS)/placed.v $(CHECKS)/cells.v $(CHECKS)/scan

# Two scan wires of different chains swapped in a copy must fail.
scan-shift-fails: $(CHECKS)/placed.v $(CHECKS)/cells.v
	mkdir -p $(CHECKS)/scan_fault
	perl -e '@l = <>; @i = grep { $$l[$$_] =~ /\.SCD\(/ } 0..$$#l; ($$a, $$b) = @i[1000, 20000]; ($$x) = $$l[$$a] =~ /\.SCD\(([^)]*)\)/; ($$y) = $$l[$$b] =~ /\.SCD\(([^)]*)\)/; $$l[$$a] =~ s/\.SCD\([^)]*\)/.SCD($$y)/; $$l[$$b] =~ s/\.SCD\([^)]*\)/.SCD($$x)/; print @l' \
	  $(CHECKS)/placed.v > $(CHECKS)/scan_fault/placed.v
	! cmp -s $(CHECKS)/placed.v $(CHECKS)/scan_fault/placed.v
	! SCAN_SIM=$(CHECK_SIM) bash scripts/scan_shift.sh $(CHECKS)/scan_fault/placed.v $(CHECKS)/cells.v $(CHECKS)/scan_fault
	@echo "scan-shift failed on two swapped scan wires, as it must"

# SCAN SHIFT ON THE ROUTED NETLIST
# The same shift through the clock tree, hold delay cells and buffers that the
# back end added.
scan-shift-final: $(CHECKS)/final.v $(CHECKS)/cells.v
	SCAN_SIM=$(CHECK_SIM) bash scripts/scan_shift.sh $(CHECKS)/final.v $(CHECKS)/cells.v $(CHECKS)/scan_final

# Two scan wires of different chains swapped in a copy must fail.
scan-shift-final-fails: $(CHECKS)/final.v $(CHECKS)/cells.v
	mkdir -p $(CHECKS)/scan_final_fault
	perl -e '@l = <>; @i = grep { $$l[$$_] =~ /\.SCD\(/ } 0..$$#l; ($$a, $$b) = @i[1000, 20000]; ($$x) = $$l[$$a] =~ /\.SCD\(([^)]*)\)/; ($$y) = $$l[$$b] =~ /\.SCD\(([^)]*)\)/; $$l[$$a] =~ s/\.SCD\([^)]*\)/.SCD($$y)/; $$l[$$b] =~ s/\.SCD\([^)]*\)/.SCD($$x)/; print @l' \
	  $(CHECKS)/final.v > $(CHECKS)/scan_final_fault/final.v
	! cmp -s $(CHECKS)/final.v $(CHECKS)/scan_final_fault/final.v
	! SCAN_SIM=$(CHECK_SIM) bash scripts/scan_shift.sh $(CHECKS)/scan_final_fault/final.v $(CHECKS)/cells.v $(CHECKS)/scan_final_fault
	@echo "scan-shift-final failed on two swapped scan wires, as it must"

checks: gate-share power-estimate sram-idle xcheck scan-shift
checks-fail: gate-share-fails power-estimate-fails sram-idle-fails xcheck-fails scan-shift-fails

.PHONY: gate-share gate-share-fails power-estimate power-estimate-fails sram-idle sram-idle-fails ir-drop \
        xcheck xcheck-fails scan-shift scan-shift-fails scan-shift-final scan-shift-final-fails checks checks-fail FORCE
.SECONDARY: $(foreach run,$(POWER_RUNS),$(CHECKS)/window_$(run).log $(CHECKS)/net_$(run).saif $(CHECKS)/power_$(run).txt)

# BIST AGAINST FAULTY SRAMS
# The bench's bist_fault run plants stuck read data bits through the probes of tests/bist_fault,
# which reach inside the design and so stay out of the sign-off bench. It runs here on the RTL
# and on the routed netlist of BACK, each with the kit's models, beside the bist run there.
BIST_FAULT     := $(CHECKS)/bist_fault
BIST_FAULT_RUN := +test=bist_fault +seed=12 +period_ns=8.333
BIST_RUN       := +test=bist +seed=5 +period_ns=8.333
BENCH_SOURCES  := tb/ref_model.sv tb/link_agent.sv tb/spi_agent.sv tb/lamoni_tb.sv
FAULT_PROBES   := tests/bist_fault/sram_fault.sv

bist_sim = $(CHECK_SIM) lamoni_tb 1 $(BIST_FAULT)/$(1)_files.f $(BIST_FAULT)/$(1)_$(2).log $(3) \
             || { tail -20 $(BIST_FAULT)/$(1)_$(2).log; exit 1; }

$(BIST_FAULT)/models.f: scripts/checks.mk
	mkdir -p $(BIST_FAULT)
	{ echo "$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  echo "-v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	  echo "-v $(CHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v"; \
	  for model in $(SRAM_MODELS); do echo "-v $$model"; done; } > $@

bist-fault: $(BIST_FAULT)/models.f
	cp $(BACK_RESULTS)/6_final.v $(BIST_FAULT)/final.v
	{ cat $<; for file in $(RTL_FILES) $(BENCH_SOURCES) $(FAULT_PROBES); do echo $$file; done; } > $(BIST_FAULT)/rtl_files.f
	{ cat $<; for file in $(BIST_FAULT)/final.v $(BENCH_SOURCES) $(FAULT_PROBES); do echo $$file; done; } > $(BIST_FAULT)/final_files.f
	$(call bist_sim,rtl,bist_fault,$(BIST_FAULT_RUN))
	$(call bist_sim,final,bist_fault,$(BIST_FAULT_RUN))
	$(call bist_sim,final,bist,$(BIST_RUN))
	@for log in rtl_bist_fault final_bist_fault final_bist; do \
	  grep -q '^BENCH PASS' $(BIST_FAULT)/$$log.log || { echo "FAIL bist-fault: run $$log"; grep 'FAIL' $(BIST_FAULT)/$$log.log | head; exit 1; }; \
	  echo "$$log: BENCH PASS"; sed -n '/bist_fault: [Bb]/p' $(BIST_FAULT)/$$log.log; done

# Without the probes no fault is planted, BIST passes, and the run must fail.
bist-fault-fails: $(BIST_FAULT)/models.f
	{ cat $<; for file in $(RTL_FILES) $(BENCH_SOURCES); do echo $$file; done; } > $(BIST_FAULT)/unplanted_files.f
	$(call bist_sim,unplanted,bist_fault,$(BIST_FAULT_RUN))
	! grep -q '^BENCH PASS' $(BIST_FAULT)/unplanted_bist_fault.log
	@grep -m 3 'BENCH FAIL' $(BIST_FAULT)/unplanted_bist_fault.log
	@echo "bist-fault failed with no fault planted, as it must"

.PHONY: bist-fault bist-fault-fails

# KIT DECKS ON CUTS
# The kit's main and extra DRC rules, through its run_drc.py, on cuts of the
# final GDS round the I/O cells, bond pads and SRAMs (scripts/cut_drc.py):
# the sign-off command reads no cut inside a pad and takes the kit's macros as
# black boxes. The cut runs in parts, CUT_DRC_JOBS at a time (make signoff
# runs it alone, after the sign-off run). The -fails twin plants a TopVia2
# array over a bond pad and cuts only the area round that pad.
CUT_DRC      := $(BACK_REPORTS)/cut_drc
CUT_DRC_JOBS ?= 14
cut-drc: $(GDS_STAMP)
	status=0; $(PYTHON_EXE) scripts/cut_drc.py $(FINAL)/$(DESIGN).gds $(CUT_DRC) $(CUT_DRC_JOBS) > $(CUT_DRC).txt 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL) cut-drc|^cut-drc: (counted|on a|as the kit|[0-9]+ windows|only the part|run again|a rule of the whole)' $(CUT_DRC).txt; exit $$status

cut-drc-fails: $(GDS_STAMP)
	mkdir -p $(BACK_REPORTS)
	$(PYTHON_EXE) tests/cases/gds_via_fault.py $(FINAL)/$(DESIGN).gds $(CUT_DRC)_planted.gds > $(CUT_DRC)_planted.txt
	! $(PYTHON_EXE) scripts/cut_drc.py $(CUT_DRC)_planted.gds $(CUT_DRC)_fault $(CUT_DRC_JOBS) $$(tail -n 1 $(CUT_DRC)_planted.txt) > $(CUT_DRC)_fault.txt 2>&1
	grep -E '^cut-drc: counted: TV2\.b' $(CUT_DRC)_fault.txt
	@echo "cut-drc failed on a TopVia2 array planted over a bond pad, as it must"

.PHONY: cut-drc cut-drc-fails
