# ==========================================================================
# tools.mk : tool names, versions and options for both levels
# ==========================================================================

# ---------------------------------------------------------------- tools
SYNTH_TOOL      := gatesyn
PNR_TOOL        := laypnr
SIM_TOOL        := poppy
EQUIV_TOOL      := eqcheck

SYNTH_VERSION   := 0.19.0
PNR_VERSION     := 0.25.0
SIM_VERSION     := 2026-12-14
EQUIV_VERSION   := 0.14.0

# ------------------------------------------------------------ synthesis
# The script reads its inputs from the environment (SYNTH_*).
SYNTH_SCRIPT    := tools/synth.tcl
SYNTH_RUN        = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_EFFORT    ?= high

# --------------------------------------------------------------- layout
# Stage scripts are sourced by the router with the thread count pinned.
PNR_RUN          = $(PNR_TOOL) -exit -no_splash -no_init -threads $(THREADS)

# Repair settings of the router's own, sourced by the layout stages.
PNR_REPAIR_HOOK := tools/repair_hook.tcl

# ------------------------------------------------------ version checks
TOOL_VERSIONS    = $(SYNTH_TOOL):$(SYNTH_VERSION) $(PNR_TOOL):$(PNR_VERSION) \
                   $(SIM_TOOL):$(SIM_VERSION) $(EQUIV_TOOL):$(EQUIV_VERSION)

# Each tool must print its own name and the version above.
.PHONY: tool-versions
tool-versions:
	@for pair in $(TOOL_VERSIONS); do \
	    tool=$${pair%%:*}; version=$${pair#*:}; \
	    found=$$($$tool --version 2>&1 | head -1 | awk '{print $$2}'); \
	    if [ "$$found" != "$$version" ]; then echo "$$tool: version $$found, expected $$version"; exit 1; fi; \
	    echo "$$tool $$found"; \
	done

# ----------------------------------------------------------- simulation
# Four-state simulation of the project's own benches, one thread a run.
SIM_RUN          = $(SIM_TOOL) sim --threads 1 --build-threads 1 --cache $(BUILD)/sim_cache
