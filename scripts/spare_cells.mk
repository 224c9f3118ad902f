# SPARE CELLS
# The spare-cell groups as the final DEF holds them: every group complete,
# fixed and tied, and the page of their positions that the integration notes
# include. Like the pinout, the DEF is looked up when the recipe runs, so that
# no back end stage reruns and any finished layout can be read (BACK=...).
SPARE_DEF    = $(FINAL)/$(DESIGN).def
SPARE_SCRIPT = python3 scripts/spare_cells.py --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
               --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --settings flow/spare_cells.tcl
SPARE_MISSING = spare_05_06_inv0

spare-def:
	@test -f $(SPARE_DEF) || { echo "FAIL spare-cells: no final DEF at $(SPARE_DEF) (make gds)"; exit 1; }

spare-cells: spare-def
	$(SPARE_SCRIPT) $(SPARE_DEF)

# The page names the run that made the DEF: make spare-doc SPARE_RUN="run 21".
spare-doc: spare-def
	@test -n "$(SPARE_RUN)" || { echo "spare-doc: name the run of $(SPARE_DEF) in SPARE_RUN"; exit 1; }
	$(SPARE_SCRIPT) $(SPARE_DEF) --run "$(SPARE_RUN)" -o doc/spare_cells.inc

# A copy of the DEF without one spare cell must fail and name it.
spare-cells-fails: spare-def
	mkdir -p $(BACK_REPORTS)
	awk -v name=$(SPARE_MISSING) '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$2 == name { dropped++; next } { print } \
	  END { if (dropped != 1) { print "spare-cells-fails: dropped " dropped " cells, expected 1" > "/dev/stderr"; exit 1 } }' \
	  $(SPARE_DEF) > $(BACK_REPORTS)/spare_missing.def
	! $(SPARE_SCRIPT) $(BACK_REPORTS)/spare_missing.def | tee $(BACK_REPORTS)/spare_cells_fails.txt
	rm -f $(BACK_REPORTS)/spare_missing.def
	grep -q '^FAIL spare-cells: $(SPARE_MISSING) .* is missing' $(BACK_REPORTS)/spare_cells_fails.txt
	@echo "spare-cells failed on the DEF without $(SPARE_MISSING), as it must"

.PHONY: spare-def spare-cells spare-doc spare-cells-fails
