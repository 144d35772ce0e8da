# ==============================================================================
# trace.mk   Port traces of the RTL against a reference release
# ==============================================================================

# Release 1.1; any commit or tag can be given on make's command line
TRACE_REFERENCE ?= 6f3b12b
TRACE_DIR       ?= $(BUILD_DIR)/trace
TRACE_JOBS      ?= 4

TRACE_PORTS      = python3 scripts/trace_ports.py --reference $(TRACE_REFERENCE) --out $(TRACE_DIR) --jobs $(TRACE_JOBS)

.PHONY: trace-compare trace-compare-selftest

# Every run of the locked bench and of each extra bench of the sign-off
# configuration, on the reference RTL and on the working tree's
trace-compare:
	$(TRACE_PORTS)

# Fails unless every perturbed copy of one run's trace fails the comparison
trace-compare-selftest:
	$(TRACE_PORTS) --self-test
