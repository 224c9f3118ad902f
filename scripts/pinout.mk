# PINOUT
# Written from the final DEF and the pad masters alone, so that any finished
# layout can be read (BACK=...). The DEF is looked up when the recipe runs
# rather than listed as a prerequisite, because this file may be included
# before the back end's variables are set, and no back end stage must rerun.
PINOUT_DEF    = $(FINAL)/$(DESIGN).def
PINOUT_LEFS   = $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
PINOUT_SCRIPT = python3 scripts/pinout.py $(foreach lef,$(PINOUT_LEFS),--lef $(lef))
PINOUT_SWAP   = u_pad_link_tx_2 u_pad_spi_mosi

pinout-def:
	@test -f $(PINOUT_DEF) || { echo "FAIL pinout: no final DEF at $(PINOUT_DEF) (make gds)"; exit 1; }

pinout: pinout-def
	mkdir -p $(BACK_REPORTS)
	$(PINOUT_SCRIPT) $(PINOUT_DEF) -o $(BACK_REPORTS)/pinout.rst
	@diff -u doc/pinout.rst $(BACK_REPORTS)/pinout.rst > $(BACK_REPORTS)/pinout.diff || \
	  { echo "FAIL pinout: doc/pinout.rst differs from the pinout of $(PINOUT_DEF) (make pinout-doc)"; \
	    head -40 $(BACK_REPORTS)/pinout.diff; exit 1; }
	@echo "PASS pinout: doc/pinout.rst matches $(PINOUT_DEF)"

pinout-doc: pinout-def
	$(PINOUT_SCRIPT) $(PINOUT_DEF) -o doc/pinout.rst

# A copy of the DEF with two signal pads on different edges traded, each with
# its bond pad, must fail the edge table.
pinout-fails: pinout-def
	mkdir -p $(BACK_REPORTS)
	awk -v first=$(word 1,$(PINOUT_SWAP)) -v second=$(word 2,$(PINOUT_SWAP)) ' \
	  BEGIN { partner[first] = second; partner[second] = first; \
	          partner["IO_BOND_" first] = "IO_BOND_" second; partner["IO_BOND_" second] = "IO_BOND_" first } \
	  /^COMPONENTS/ { inside = 1 } \
	  /^END COMPONENTS/ { inside = 0 } \
	  NR == FNR { if (inside && $$1 == "-" && ($$2 in partner)) place[$$2] = substr($$0, index($$0, "+ ")); next } \
	  inside && $$1 == "-" && ($$2 in partner) { $$0 = substr($$0, 1, index($$0, "+ ") - 1) place[partner[$$2]]; swapped++ } \
	  { print } \
	  END { if (swapped != 4) { print "pinout-fails: traded " swapped " placements, expected 4" > "/dev/stderr"; exit 1 } }' \
	  $(PINOUT_DEF) $(PINOUT_DEF) > $(BACK_REPORTS)/pinout_swapped.def
	! $(PINOUT_SCRIPT) $(BACK_REPORTS)/pinout_swapped.def -o $(BACK_REPORTS)/pinout_swapped.rst | tee $(BACK_REPORTS)/pinout_fails.txt
	rm -f $(BACK_REPORTS)/pinout_swapped.def
	grep -q '^FAIL pinout: south edge' $(BACK_REPORTS)/pinout_fails.txt
	grep -q '^FAIL pinout: west edge' $(BACK_REPORTS)/pinout_fails.txt
	@echo "pinout failed on the DEF with $(word 1,$(PINOUT_SWAP)) and $(word 2,$(PINOUT_SWAP)) traded, as it must"

.PHONY: pinout pinout-doc pinout-fails pinout-def
