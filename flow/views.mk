# HAND-OFF VIEWS
# The sealed and filled GDS, the chip's LEF abstract, its netlists, SPEF and
# Liberty models at three corners and the SDC of each mode, with a manifest
# of sizes and checksums. views-write works on the layout that BACK holds
# and keeps no stamp, so it also serves a back end built elsewhere
# (make views-write BACK=FOLDER).
VIEWS        := $(BACK)/views
VIEW_LOGS    := $(VIEWS)/logs
VIEW_ODB     := $(BACK_RESULTS)/6_final.odb
VIEW_CORNERS := slow typical fast

# The corner SPEFs are scaled from one extraction by the capacitance factors
# of the flow's own corner timing. Typical is the extraction itself.
VIEW_RC := slow 1.12 typical 1.0 fast 0.88

TYPICAL_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib

views: $(GDS_STAMP)
	$(MAKE) --no-print-directory views-write

# Each step's wall time is printed as it ends.
views-write:
	@test -s $(VIEW_ODB) || { echo "views: $(VIEW_ODB) is missing"; exit 1; }
	rm -rf $(VIEWS) && mkdir -p $(VIEW_LOGS)
	TIMEFORMAT='views: gds %0R s'; time cp $(FINAL)/$(DESIGN).gds $(VIEWS)/$(DESIGN).gds
	TIMEFORMAT='views: lef and netlists %0R s'; time \
	LAMONI_ODB=$(VIEW_ODB) LAMONI_LEF=$(VIEWS)/$(DESIGN).lef \
	LAMONI_NETLIST=$(VIEWS)/$(DESIGN).v LAMONI_POWER_NETLIST=$(VIEWS)/$(DESIGN)_power.v \
	  $(PNR_RUN) flow/views_layout.tcl > $(VIEW_LOGS)/layout.log 2>&1 || { tail -20 $(VIEW_LOGS)/layout.log; exit 1; }
	TIMEFORMAT='views: extraction %0R s'; time \
	LAMONI_ODB=$(VIEW_ODB) LAMONI_SPEF_DIR=$(VIEWS)/spef LAMONI_RC_CORNERS="$(VIEW_RC)" \
	  $(PNR_RUN) flow/views_extract.tcl > $(VIEW_LOGS)/extract.log 2>&1 || { tail -20 $(VIEW_LOGS)/extract.log; exit 1; }
	for corner in $(VIEW_CORNERS); do mv $(VIEWS)/spef/$$corner.spef $(VIEWS)/$(DESIGN)_$$corner.spef; done
	rmdir $(VIEWS)/spef
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in slow) libs="$(SLOW_LIBS)";; fast) libs="$(FAST_LIBS)";; *) libs="$(TYPICAL_LIBS)";; esac; \
	  log=$(VIEW_LOGS)/timing_$$corner.log; \
	  TIMEFORMAT="views: $$corner timing model %0R s"; time \
	  LAMONI_LIBS="$$libs" LAMONI_ODB=$(VIEW_ODB) LAMONI_MODE_SDC=flow/constraints/func.sdc \
	  LAMONI_SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef LAMONI_CORNER=$$corner \
	  LAMONI_LIBRARY=$(TOP)_$$corner LAMONI_MODEL=$(VIEWS)/$(DESIGN)_$$corner.lib \
	    $(PNR_RUN) flow/views_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^views:' $$log; \
	done
	for mode in $(MODES); do cp flow/constraints/$$mode.sdc $(VIEWS)/$(DESIGN)_$$mode.sdc; done
	files=$$(find $(VIEWS) -maxdepth 1 -type f -printf '%f\n' | sort); \
	for file in $$files; do \
	  printf '%-24s %12d  %s\n' $$file $$(stat -c %s $(VIEWS)/$$file) $$(sha256sum < $(VIEWS)/$$file | cut -d' ' -f1); \
	done > $(VIEWS)/manifest.txt
	cat $(VIEWS)/manifest.txt

.PHONY: views views-write
