# ==============================================================================
# handoff.mk   Layout tool calls for the hand-off views
# ==============================================================================

HANDOFF_WORK  = $(HANDOFF_DIR)/work
HANDOFF_SDC   = $(HANDOFF_WORK)/$(notdir $(SDC_FUNC))
HANDOFF_FIXED = $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
                $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc \
                $(HANDOFF_DIR)/$(DESIGN_NAME)_shift.sdc
HANDOFF_TIMED = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib \
                  $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef)
HANDOFF_NOTE  = $(HANDOFF_DIR)/$(DESIGN_NAME)_vt_mix.rst

# Source of the views, named in the Vt-mix note
HANDOFF_COMMIT  := $(shell git rev-parse --short HEAD 2>/dev/null)
HANDOFF_CHANGES := $(shell git status --porcelain 2>/dev/null | wc -l)
HANDOFF_RUN     ?= $(HANDOFF_COMMIT)

.PHONY: readback-views readback-views-cases

handoff: $(HANDOFF_FIXED) $(HANDOFF_TIMED) $(HANDOFF_NOTE)
	@ls -l $^

# ------------------------------------------------------------------------------
# Layout, abstract, netlist and constraints
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(RECOVERED_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).v \
$(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc $(HANDOFF_DIR)/$(DESIGN_NAME)_shift.sdc &: \
  $(FLOW_DIR)/9_recover.odb flow/abstract.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED)
	@mkdir -p $(HANDOFF_WORK)
	$(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT_TOOL) -exit flow/abstract.tcl \
	  > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# The views are timed without the input driving cells, which would otherwise
# be counted into every arc and again at the top level
$(HANDOFF_SDC): $(SDC_FUNC) $(SDC_SHARED)
	@mkdir -p $(HANDOFF_WORK)
	sed '/^ *set_driving_cell/d' $(SDC_SHARED) > $(HANDOFF_WORK)/$(notdir $(SDC_SHARED))
	sed 's|$(SDC_SHARED)|$(HANDOFF_WORK)/$(notdir $(SDC_SHARED))|' $(SDC_FUNC) > $@
	@grep -q '$(HANDOFF_WORK)/$(notdir $(SDC_SHARED))' $@ || { echo "$@ still sources $(SDC_SHARED)" >&2; exit 1; }
	@! grep -q set_driving_cell $@ $(HANDOFF_WORK)/$(notdir $(SDC_SHARED)) || { echo "$@ sets a driving cell" >&2; exit 1; }

# One session a corner, so that no view takes another corner's delays
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: \
  $(FLOW_DIR)/9_recover.odb $(HANDOFF_SDC) flow/timing_view.tcl
	$(LAYOUT_ENV) SDC_FILE=$(HANDOFF_SDC) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* \
	  $(LAYOUT_TOOL) -exit flow/timing_view.tcl \
	  > $(HANDOFF_WORK)/timing_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }

# ------------------------------------------------------------------------------
# Vt-mix note
# ------------------------------------------------------------------------------

# Rewritten only when the run or the checkout changes, so that the note
# follows them without being rebuilt on every call
$(HANDOFF_WORK)/origin.txt: FORCE
	@test -n "$(HANDOFF_COMMIT)" || { echo "handoff: no git commit for the Vt-mix note" >&2; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	@echo "$(HANDOFF_RUN) $(HANDOFF_COMMIT) $(HANDOFF_CHANGES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

VT_NOTE_ENV = $(LAYOUT_ENV) VT_MAX_SLVT=$(VT_MAX_SLVT) VT_MIN_RVT=$(VT_MIN_RVT)

$(HANDOFF_WORK)/vt_final.txt: $(FLOW_DIR)/8_final.odb flow/vt_note.tcl $(SDC_FUNC) $(SDC_SHARED)
	@mkdir -p $(HANDOFF_WORK)
	$(VT_NOTE_ENV) VT_DB=$< VT_FIGURES=$@ $(LAYOUT_TOOL) -exit flow/vt_note.tcl \
	  > $(HANDOFF_WORK)/vt_final.log 2>&1 || { tail -20 $(HANDOFF_WORK)/vt_final.log; exit 1; }

$(HANDOFF_NOTE): $(FLOW_DIR)/9_recover.odb $(HANDOFF_WORK)/vt_final.txt $(HANDOFF_WORK)/origin.txt \
  flow/vt_note.tcl $(SDC_FUNC) $(SDC_SHARED)
	$(VT_NOTE_ENV) VT_DB=$< VT_FIGURES=$(HANDOFF_WORK)/vt_recovered.txt VT_BEFORE=$(HANDOFF_WORK)/vt_final.txt \
	  VT_NOTE=$@ HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_COMMIT=$(HANDOFF_COMMIT) HANDOFF_CHANGES=$(HANDOFF_CHANGES) \
	  $(LAYOUT_TOOL) -exit flow/vt_note.tcl \
	  > $(HANDOFF_WORK)/vt_note.log 2>&1 || { tail -20 $(HANDOFF_WORK)/vt_note.log; exit 1; }
	@grep '^vt_note: wrote' $(HANDOFF_WORK)/vt_note.log

# ------------------------------------------------------------------------------
# Read-back of the views
# ------------------------------------------------------------------------------

# A damaged copy is checked by naming it, for example
# make readback-views READBACK_LEF=/tmp/moved_pin.lef, and
# make readback-views-cases checks damaged copies of the Liberty views
READBACK_DIR     ?= $(BUILD_DIR)/readback
READBACK_LEF     ?= $(HANDOFF_DIR)/$(DESIGN_NAME).lef
READBACK_LIB_DIR ?= $(HANDOFF_DIR)
READBACK_LIBS     = $(foreach corner,$(HANDOFF_CORNERS),$(READBACK_LIB_DIR)/$(DESIGN_NAME)_$(corner).lib)
READBACK_THREADS := 4

# The clock limits take the parasitics of the sign-off run of the recovered
# database, whose corner files are named in capitals
READBACK_RUN     ?= $(BUILD_DIR)/signoff/$(DESIGN_NAME)_recovered
readback_spef     = $(READBACK_RUN)/parasitics/$(shell echo $(1) | tr a-z A-Z).spef
READBACK_SPEFS    = $(foreach corner,$(HANDOFF_CORNERS),$(call readback_spef,$(corner)))

READBACK = $(LAYOUT_ENV) NUM_CORES=$(READBACK_THREADS) READBACK_DIR=$(READBACK_DIR) SDC_FUNC=$(SDC_FUNC) \
  DB_FILE=$(FLOW_DIR)/9_recover.odb $(LAYOUT_TOOL) -threads $(READBACK_THREADS) -exit scripts/readback_views.tcl

$(READBACK_DIR)/block_%.txt: $(FLOW_DIR)/9_recover.odb scripts/readback_views.tcl $(SDC_FUNC) $(SDC_SHARED)
	@mkdir -p $(READBACK_DIR)
	READBACK_STEP=block READBACK_CORNER=$* $(READBACK) \
	  > $(READBACK_DIR)/block_$*.log 2>&1 || { tail -20 $(READBACK_DIR)/block_$*.log; exit 1; }

$(READBACK_DIR)/loads_%.txt: $(FLOW_DIR)/9_recover.odb $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef scripts/readback_views.tcl
	@mkdir -p $(READBACK_DIR)
	READBACK_STEP=loads READBACK_CORNER=$* SPEF_FILE=$(HANDOFF_DIR)/$(DESIGN_NAME)_$*.spef $(READBACK) \
	  > $(READBACK_DIR)/loads_$*.log 2>&1 || { tail -20 $(READBACK_DIR)/loads_$*.log; exit 1; }

$(READBACK_DIR)/clocks_%.txt: $(FLOW_DIR)/9_recover.odb $(READBACK_SPEFS) scripts/readback_views.tcl $(SDC_FUNC) $(SDC_SHARED)
	@mkdir -p $(READBACK_DIR)
	READBACK_STEP=clocks READBACK_CORNER=$* SPEF_FILE=$(call readback_spef,$*) $(READBACK) \
	  > $(READBACK_DIR)/clocks_$*.log 2>&1 || { tail -20 $(READBACK_DIR)/clocks_$*.log; exit 1; }

READBACK_FIGURES = $(foreach step,block loads clocks,$(foreach corner,$(HANDOFF_CORNERS),$(READBACK_DIR)/$(step)_$(corner).txt))

# A step passes only on its own closing line, so that a session that stops
# early fails even when the tool exits with 0
readback-views: $(READBACK_FIGURES) $(READBACK_LEF) $(READBACK_LIBS)
	@status=0; \
	READBACK_STEP=abstract LEF_FILE=$(READBACK_LEF) $(READBACK) > $(READBACK_DIR)/abstract.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|INFO|readback_views)|^Error' $(READBACK_DIR)/abstract.log; \
	grep -qx 'readback_views: abstract, all passed' $(READBACK_DIR)/abstract.log || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  READBACK_STEP=view READBACK_CORNER=$$corner LIB_FILE=$(READBACK_LIB_DIR)/$(DESIGN_NAME)_$$corner.lib $(READBACK) \
	    > $(READBACK_DIR)/view_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO|readback_views)|^Error' $(READBACK_DIR)/view_$$corner.log; \
	  grep -qx "readback_views: view, all passed" $(READBACK_DIR)/view_$$corner.log || status=1; \
	done; \
	exit $$status

# Each damaged copy of the Liberty views must fail on every item listed for
# it. The block's figures are copied into each case, so only the views are
# read again.
READBACK_CASE_DIR ?= $(READBACK_DIR)/cases

readback-views-cases: $(READBACK_FIGURES) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)
	@mkdir -p $(READBACK_CASE_DIR)
	@tclsh tests/cases/damage_lib.tcl $(HANDOFF_DIR) $(DESIGN_NAME) "$(HANDOFF_CORNERS)" $(READBACK_CASE_DIR) \
	  > $(READBACK_CASE_DIR)/cases.txt
	@set -f; failed=0; \
	while read -r name items; do \
	  mkdir -p $(READBACK_CASE_DIR)/$$name/readback; \
	  cp $(READBACK_FIGURES) $(READBACK_CASE_DIR)/$$name/readback; \
	  $(MAKE) --no-print-directory readback-views READBACK_LIB_DIR=$(READBACK_CASE_DIR)/$$name \
	    READBACK_DIR=$(READBACK_CASE_DIR)/$$name/readback > $(READBACK_CASE_DIR)/$$name/readback.log 2>&1 < /dev/null; \
	  status=$$?; \
	  for item in $$items; do \
	    line=$$(awk -v item="$$item" '$$1 == "FAIL" && $$2 == item {print; exit}' $(READBACK_CASE_DIR)/$$name/readback.log); \
	    if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	      echo "caught  $$name: $$line"; \
	    else \
	      echo "missed  $$name: exit $$status, no FAIL on $$item"; failed=1; \
	    fi; \
	  done; \
	done < $(READBACK_CASE_DIR)/cases.txt; \
	exit $$failed
