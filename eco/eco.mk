# METAL-ONLY ECO
# A change on metal and vias alone, made on the release's routed database
# by flow/eco_metal.tcl from a change list, with its RTL patch applied to a
# copy of the sources, which is synthesized as the reference. It writes
# under ECO alone and changes no released file. Not part of CI or make
# signoff. The change list and patch below were made for release 1.1's
# layout and run at commit f48c1b3 on it; the patch does not apply to the
# RTL of later releases.
ifndef ECO_MK
ECO_MK := 1

ECO          ?= build/eco-metal
ECO_FROM     ?= $(BACK)
ECO_CHANGES  ?= eco/metal_revision_3.changes
ECO_PATCH    ?= eco/metal_revision_3.patch
ECO_REVISION ?= 3
ECO_THREADS  ?= 3
ECO_SIGNOFF_THREADS ?= 2
ECO_SIGNOFF  := signoff/eco/$(DESIGN).toml
ECO_CHECKS   := drc,lvs,antenna,equiv,slack,electrical,frozen

FROM_RESULTS := $(ECO_FROM)/flow/results/ihp-sg13g2/$(DESIGN)/base
FROM_FINAL   := $(ECO_FROM)/final
ECO_SOURCES  := $(ECO)/src
ECO_FILELIST := $(ECO_SOURCES)/rtl/files.f
ECO_SYNTH    := $(ECO)/$(DESIGN)/synth
ECO_WORK     := $(ECO)/flow
ECO_RESULTS  := $(ECO_WORK)/results/ihp-sg13g2/$(DESIGN)/base
ECO_LOGS     := $(ECO_WORK)/logs/ihp-sg13g2/$(DESIGN)/base
ECO_REPORTS  := $(ECO)/reports
ECO_FINAL    := $(ECO)/final
ECO_STAMPS   := $(ECO)/stamps
ECO_TIMES    := $(ECO_REPORTS)/times.txt

# The flow in a work folder of the ECO's own, with the router at ECO_THREADS.
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(abspath $(ECO_WORK)) LAMONI_NETLIST=$(abspath $(FROM_RESULTS))/1_2_yosys.v \
           NUM_CORES=$(ECO_THREADS) $(FLOW_TOOL_VARS)
ECO_MAKE = $(MAKE) --no-print-directory -f Makefile -f eco/eco.mk

# Each step's wall time goes into ECO_TIMES. The step is chained to the
# record with &&, so that its failure is the line's status.
timed = start=$$(date +%s); $(2) && echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_TIMES)

# CONTENT KEYS
# The ECO starts from the release that make built from these sources (its
# GDS stamp), so a change of the flow rebuilds the release first and never
# leaves an older database under the ECO.
ECO_LAYOUT_KEY := $(call key,eco $(GDS_KEY) $(abspath $(ECO_FROM)),$(ECO_CHANGES) flow/eco_metal.tcl flow/extract_corners.tcl flow/spef_scale.py)
ECO_GDS_KEY    := $(call key,eco-gds $(ECO_LAYOUT_KEY),flow/seal_fill.py)
ECO_LAYOUT_STAMP := $(ECO_STAMPS)/layout.$(ECO_LAYOUT_KEY)
ECO_GDS_STAMP    := $(ECO_STAMPS)/gds.$(ECO_GDS_KEY)

# SOURCES
# A copy of the RTL, bench and design description with the patch applied;
# the file list and design.json of the copy name its own files, and every
# bench run of the copy expects the new metal revision in CHIP_ID.
eco-sources:
	test -s $(ECO_PATCH) || { echo "eco: no RTL patch $(ECO_PATCH)"; exit 1; }
	rm -rf $(ECO_SOURCES) $(ECO_TIMES) && mkdir -p $(ECO_SOURCES) $(ECO_REPORTS)
	cp -r rtl tb design.json $(ECO_SOURCES)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $(ECO_PATCH) | tee $(ECO_REPORTS)/patch.log
	sed -e 's|^\(\s*\)rtl/|\1$(ECO_SOURCES)/rtl/|' -e 's|+incdir+rtl|+incdir+$(ECO_SOURCES)/rtl|' \
	  rtl/files.f > $(ECO_FILELIST)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  f = lambda v: [sys.argv[2] + "/" + x if x.startswith(("rtl/", "tb/")) else x for x in v]; \
	  d["files"] = f(d["files"]); d["bench"]["files"] = f(d["bench"]["files"]); \
	  d["bench"]["plusargs"] = [p + " +metal_revision=" + sys.argv[3] for p in d["bench"]["plusargs"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO_SOURCES)/design.json $(ECO_SOURCES) $(ECO_REVISION)

# SYNTHESIS
# The project's own synthesis of the patched copy, the reference netlist of
# the ECO's sign-off (files.synth) and hints for the equivalence check.
eco-synth: eco-sources
	$(call timed,synthesis,$(ECO_MAKE) synth FILELIST=$(ECO_FILELIST) BUILD=$(ECO)/$(DESIGN) THREADS=4)

# LAYOUT
# The release's final database and constraints are copied in and the change
# list applied. eco_metal.tcl writes 6_final.odb, .def and .v itself, and
# 6_final_logic.v for the equivalence check.
eco-layout: $(ECO_LAYOUT_STAMP)

$(ECO_STAMPS)/layout.%: | $(GDS_STAMP)
	test -s $(ECO_CHANGES) || { echo "eco: no change list $(ECO_CHANGES)"; exit 1; }
	rm -rf $(ECO_WORK) $(ECO_STAMPS) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_STAMPS)
	cp $(FROM_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_release.odb
	cp $(FROM_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_release.sdc
	$(call timed,change and route,$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_eco_metal \
	  ECO_INPUT=6_0_release.odb ECO_SDC=6_0_release.sdc ECO_CHANGES=$(abspath $(ECO_CHANGES)))
	grep -q '^eco_metal: done' $(ECO_LOGS)/6_eco_metal.log || { grep -E 'ERROR|Error|eco_metal' $(ECO_LOGS)/6_eco_metal.log | tail -5; exit 1; }
	grep -E '^eco_metal: (timing|[0-9]+ changes|routed|[0-9]+ cells)' $(ECO_LOGS)/6_eco_metal.log | tee $(ECO_REPORTS)/layout.txt
	cp $(ECO_RESULTS)/6_0_release.sdc $(ECO_RESULTS)/6_final.sdc
	touch $@

# GDS
# The flow's merge of the ECO's DEF, the kit's seal ring and TopMetal fill,
# and flow/seal_fill.py for Metal1 to Metal5, with the fill below Metal1
# taken from the release's GDS.
KIT_KLAYOUT ?= PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

# $(call seal_and_fill,RESULTS,FOLDER,OUTPUT,SEAL_FILL_ARGUMENTS), one shell command
seal_and_fill = die=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit; exit}' $(1)/6_final.def) && \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(1)/6_final.gds \
	  -rd width=$$die -rd height=$$die -rd output=$(2)/sealed.gds > $(2)/reports/sealring.log 2>&1 && \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(2)/top_metal_fill.gds -rd no_activ -rd no_metal \
	  $(2)/sealed.gds > $(2)/reports/top_metal_fill.log 2>&1 && \
	klayout -zz -r flow/seal_fill.py -rd input=$(2)/top_metal_fill.gds -rd output=$(3) $(4) > $(2)/reports/fill.log 2>&1 && \
	grep -q '^seal_fill: wrote' $(2)/reports/fill.log && \
	rm -f $(2)/sealed.gds $(2)/top_metal_fill.gds

eco-gds: $(ECO_GDS_STAMP)

$(ECO_STAMPS)/gds.%: | $(ECO_LAYOUT_STAMP)
	rm -f $(ECO_STAMPS)/gds.* $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_FINAL)
	$(call timed,merge,$(ECO_FLOW) do-gds > $(ECO_REPORTS)/merge.log 2>&1)
	test -s $(ECO_RESULTS)/6_final.gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/$(DESIGN).def
	$(call timed,seal ring and fill,$(call seal_and_fill,$(ECO_RESULTS),$(ECO),$(ECO_FINAL)/$(DESIGN).gds,-rd base=$(FROM_FINAL)/$(DESIGN).gds))
	touch $@

# PROOFS
# Base layers: every layer below Metal1 of the ECO's GDS equals the
# release's, and every cell of its DEF keeps its master, place and
# orientation, none added or removed. The compare of all layers only says
# which changed. Function: the ECO's netlist, supply pads left out, proves
# equal to the patched RTL.
ECO_CONFIG_OWN := design,patience,vars,files,frozen,decks

eco-proofs: eco-synth $(ECO_GDS_STAMP)
	python3 scripts/config_compare.py $(SIGNOFF) $(ECO_SIGNOFF) --except $(ECO_CONFIG_OWN)
	$(call timed,base layers,python3 scripts/gds_compare.py --below Metal1 $(FROM_FINAL)/$(DESIGN).gds $(ECO_FINAL)/$(DESIGN).gds \
	  | tee $(ECO_REPORTS)/base_layers.txt)
	$(call timed,placement,python3 scripts/def_compare.py $(FROM_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).def \
	  | tee $(ECO_REPORTS)/placement.txt)
	python3 scripts/gds_compare.py $(FROM_FINAL)/$(DESIGN).gds $(ECO_FINAL)/$(DESIGN).gds > $(ECO_REPORTS)/layers.txt || true
	grep -q '^gds_compare: entries' $(ECO_REPORTS)/layers.txt
	grep '^gds_compare: differing layers' $(ECO_REPORTS)/layers.txt || echo "gds_compare: no layer differs"
	$(call timed,equivalence,TOP=$(TOP) FILELIST=$(ECO_FILELIST) THREADS=4 HINTS=$(ECO_SYNTH)/hints \
	  $(EQUIVALENCE) $(ECO_RESULTS)/6_final_logic.v $(ECO)/equivalence | tee $(ECO_REPORTS)/equivalence.txt)
	@echo "eco: base layers, placement and function proved; $(ECO_REPORTS)/times.txt has the step times"

# Each proof must fail on a known bad input: a GDS with one Activ shape
# moved by a site, a DEF with one cell moved by a site, the ECO's netlist
# against the release's RTL, and an ECO configuration with a mode renamed.
ECO_FAULTS := $(ECO_REPORTS)/faults
eco-proofs-fails: $(ECO_GDS_STAMP)
	mkdir -p $(ECO_FAULTS)
	python3 tests/cases/gds_move_shape.py $(ECO_FINAL)/$(DESIGN).gds $(ECO_FAULTS)/moved_activ.gds 1/0 0.48
	! python3 scripts/gds_compare.py --below Metal1 $(FROM_FINAL)/$(DESIGN).gds $(ECO_FAULTS)/moved_activ.gds \
	  > $(ECO_FAULTS)/base_layers.txt
	grep -E '^gds_compare: differs .* 1/0$$' $(ECO_FAULTS)/base_layers.txt
	awk '/^COMPONENTS/ {inside = 1} inside && !done && / \+ PLACED \( / { for (i = 1; i <= NF; i++) if ($$i == "PLACED") { $$(i + 2) += 480; done = 1; break } } { print }' \
	  $(ECO_FINAL)/$(DESIGN).def > $(ECO_FAULTS)/moved_cell.def
	! python3 scripts/def_compare.py $(FROM_FINAL)/$(DESIGN).def $(ECO_FAULTS)/moved_cell.def > $(ECO_FAULTS)/placement.txt
	grep '^def_compare: FAIL changed' $(ECO_FAULTS)/placement.txt
	rm -f $(ECO_FAULTS)/moved_activ.gds $(ECO_FAULTS)/moved_cell.def
	! TOP=$(TOP) FILELIST=$(FILELIST) THREADS=4 HINTS= $(EQUIVALENCE) $(ECO_RESULTS)/6_final_logic.v $(ECO_FAULTS)/equivalence \
	  > $(ECO_FAULTS)/equivalence.txt
	sed 's/^name = "shift"/name = "scan"/' $(ECO_SIGNOFF) > $(ECO_FAULTS)/lamoni.toml
	! python3 scripts/config_compare.py $(SIGNOFF) $(ECO_FAULTS)/lamoni.toml --except $(ECO_CONFIG_OWN) > $(ECO_FAULTS)/config.txt
	grep '^config_compare: FAIL mode' $(ECO_FAULTS)/config.txt
	@echo "eco: base layers, placement, equivalence and configuration failed on their planted faults, as they must"

# SIGN-OFF
# The ECO's own configuration, with the release's limits and settings, on
# the ECO's netlist, DEF and GDS; [frozen] holds base layers, placement, pins
# and the clock tree to the release's final DEF.
eco-metal: eco-proofs
	$(call timed,sign-off,signoff run $(ECO_SIGNOFF) -D eco=$(ECO) -D release=$(ECO_FROM) --only $(ECO_CHECKS) \
	  --out $(ECO)/signoff -j $(ECO_SIGNOFF_THREADS) 2>&1 | tee $(ECO_REPORTS)/signoff.log)

# MACHINERY TEST
# The ECO on release 1.0, which has no spare or free tie cells: stand-in
# cells are placed and routed on a copy first (tests/cases/eco_standin.tcl),
# and that copy, with its own GDS made as the release's is, serves as the
# release. The change list and RTL patch are stand-ins as well.
STANDIN        ?= build/eco-standin
STANDIN_WORK   := $(STANDIN)/flow
STANDIN_RESULTS := $(STANDIN_WORK)/results/ihp-sg13g2/$(DESIGN)/base
STANDIN_KEY    := $(call key,standin $(GDS_KEY),tests/cases/eco_standin.tcl flow/seal_fill.py)
STANDIN_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               WORK_HOME=$(abspath $(STANDIN_WORK)) LAMONI_NETLIST=$(abspath $(BACK_RESULTS))/1_2_yosys.v \
               NUM_CORES=$(ECO_THREADS) $(FLOW_TOOL_VARS)

eco-standin: $(STANDIN)/stamps/standin.$(STANDIN_KEY)

$(STANDIN)/stamps/standin.%: | $(GDS_STAMP)
	rm -rf $(STANDIN) && mkdir -p $(STANDIN_RESULTS) $(STANDIN)/reports $(STANDIN)/final $(STANDIN)/stamps
	cp $(BACK_RESULTS)/6_final.odb $(STANDIN_RESULTS)/6_0_release.odb
	cp $(BACK_RESULTS)/6_final.sdc $(STANDIN_RESULTS)/6_0_release.sdc
	cp $(BACK_RESULTS)/1_2_yosys.v $(STANDIN_RESULTS)/1_2_yosys.v
	$(STANDIN_FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/eco_standin.tcl RUN_LOG_NAME_STEM=6_standin \
	  ECO_INPUT=6_0_release.odb ECO_SDC=6_0_release.sdc
	grep -q '^eco_standin: done' $(STANDIN_WORK)/logs/ihp-sg13g2/$(DESIGN)/base/6_standin.log
	cp $(STANDIN_RESULTS)/6_0_release.sdc $(STANDIN_RESULTS)/6_final.sdc
	$(STANDIN_FLOW) do-gds > $(STANDIN)/reports/merge.log 2>&1
	test -s $(STANDIN_RESULTS)/6_final.gds
	cp $(STANDIN_RESULTS)/6_final.def $(STANDIN)/final/$(DESIGN).def
	$(call seal_and_fill,$(STANDIN_RESULTS),$(STANDIN),$(STANDIN)/final/$(DESIGN).gds,)
	touch $@

eco-machinery: eco-standin
	$(ECO_MAKE) eco-proofs eco-proofs-fails ECO=build/eco-machinery ECO_FROM=$(STANDIN) \
	  ECO_CHANGES=tests/cases/eco_standin.changes ECO_PATCH=tests/cases/eco_standin.patch

.PHONY: eco-sources eco-synth eco-layout eco-gds eco-proofs eco-proofs-fails eco-metal eco-standin eco-machinery
endif
