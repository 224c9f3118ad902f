# TOOLS
# The one place that names the team's tools. The top Makefile speaks of
# synthesis, the router and the equivalence check through these variables.
GATESYN ?= gatesyn
LAYPNR  ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
POPPY   ?= poppy

# SYNTHESIS
# tools/synth.tcl reads its settings from these variables.
SYNTHESIZE = LAMONI_TOP=$(TOP) LAMONI_FILELIST=$(FILELIST) LAMONI_SDC=$(SYNTH_SDC) \
             LAMONI_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl

# PLACE AND ROUTE
# The flow runs the router in place of openroad; project scripts run in it too.
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYPNR)
PNR_RUN        = $(LAYPNR) -exit -no_splash

# EQUIVALENCE
EQUIVALENCE = tools/equivalence.sh

# VERSIONS
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) -version
	@$(EQCHECK) --version
	@$(POPPY) --version
.PHONY: tool-versions
