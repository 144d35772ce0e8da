# ==============================================================================
# trace.mk   Port traces of the RTL against a reference release
# ==============================================================================

# Release 1.1; any commit or tag can be given on make's command line
TRACE_REFERENCE ?= 6f3b12b
TRACE_DIR       ?= $(BUILD_DIR)/trace
TRACE_JOBS      ?= 4

# Runs whose first difference from the reference may be an output that is
# high while a reset is low, NAME=OUTPUT:RESET, each run named in full and
# separated by a comma. The first difference must be that output alone, low
# in the reference and high in the current trace, while the reset is low in
# both, and the run is not compared after it. Release 1.1 held hreadyout low
# after an hresetn fall when a transfer met the fall (interface, section 8.2);
# the repaired slave answers with hreadyout high from the first edge.
TRACE_DIFFERS   ?= genzano_dve_tb test=hclk_reset=hreadyout:hresetn,genzano_dve_tb test=both_resets=hreadyout:hresetn

TRACE_PORTS      = python3 scripts/trace_ports.py --reference $(TRACE_REFERENCE) --out $(TRACE_DIR) --jobs $(TRACE_JOBS) \
                   $(if $(TRACE_DIFFERS),--differs "$(TRACE_DIFFERS)")

.PHONY: trace-compare trace-compare-selftest

# Every run of the locked bench and of each extra bench of the sign-off
# configuration, on the reference RTL and on the working tree's
trace-compare:
	$(TRACE_PORTS)

# Fails unless every perturbed copy of one run's trace fails the comparison
trace-compare-selftest:
	$(TRACE_PORTS) --self-test
