# ============================================================================
# views.mk
# Hand-off views of kortrijk_spn and their checks
# ============================================================================

VIEWS_DIR     ?= build/views
VIEWS_THREADS ?= 4
# The hand-off views come from the final database. VIEWS_STAGE=3_place gives
# early views of the placed database.
VIEWS_STAGE   ?= 6_final
VIEWS_CORNERS := ss tt ff

VIEWS_OUT  := $(abspath $(VIEWS_DIR))
VIEWS_DB   := $(FLOW_OUT)/$(VIEWS_STAGE).odb
VIEWS_LOGS := $(VIEWS_OUT)/logs
VIEWS_NAME := $(VIEWS_OUT)/kortrijk_spn

VIEWS_ENV := env FLOW_BUILD=$(FLOW_OUT) PLATFORM_DIR=$(FLOW_PLATFORM) \
  NUM_CORES=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_OUT) VIEWS_STAGE=$(VIEWS_STAGE)

VIEWS_SDC := $(FLOW_DIR)/constraints/views.sdc $(FLOW_DIR)/constraints/kortrijk_spn.sdc

.PHONY: views check-views check-pins check-liberty check-abutment check-integration check-slvt

# ============================================================================
# Views
# ============================================================================

# The stage that the views come from is built first. The views are written
# again when the content of the database, the scripts or the constraints
# changes, or when the database is another stage's, whatever the file dates
# say. Each corner has a late and an early Liberty view, each written in a
# session of its own, the late one first because the early one takes its
# input pins from it. A single view of a corner left by an earlier run is
# removed.
views_run = mkdir -p $(VIEWS_LOGS) && \
  $(VIEWS_ENV) openroad -no_init -exit $(FLOW_SCRIPTS)/views_layout.tcl \
    > $(VIEWS_LOGS)/layout.log 2>&1 && \
  for corner in $(VIEWS_CORNERS); do \
    rm -f $(VIEWS_NAME)_$$corner.lib $(VIEWS_LOGS)/liberty_$$corner.log; \
    for analysis in late early; do \
      $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_ANALYSIS=$$analysis \
        openroad -no_init -exit $(FLOW_SCRIPTS)/views_liberty.tcl \
        > $(VIEWS_LOGS)/liberty_$${corner}_$$analysis.log 2>&1 || exit 1; \
    done; \
  done $(if $(filter 6_final,$(VIEWS_STAGE)),&& cp $(FLOW_OUT)/6_final.gds $(VIEWS_NAME).gds \
    && cp $(FLOW_OUT)/4_scan_chains.txt $(VIEWS_NAME)_scan_chains.txt)

views: $(if $(filter 6_final,$(VIEWS_STAGE)),gds,place)
	$(call flow_stage,views,$(VIEWS_NAME).lef, \
	  $(VIEWS_DB) $(if $(filter 6_final,$(VIEWS_STAGE)),$(FLOW_OUT)/6_final.gds $(FLOW_OUT)/4_scan_chains.txt) \
	  $(FLOW_SCRIPTS)/views_layout.tcl $(FLOW_SCRIPTS)/views_liberty.tcl \
	  $(FLOW_SCRIPTS)/settings.tcl $(VIEWS_SDC), \
	  $(views_run))

# ============================================================================
# Checks
# ============================================================================

# Runs one side of a timing check at one corner, with its log under logs/
#   $(1) script  $(2) corner  $(3) side
check_run = $(VIEWS_ENV) CHECK_CORNER=$(2) CHECK_SIDE=$(3) \
  sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/$(1).tcl \
  > $(VIEWS_LOGS)/$(1)_$(2)_$(3).log 2>&1

check-views: check-pins check-seam check-liberty check-abutment check-integration check-slvt

check-pins: views
	$(PYTHON) scripts/pin_match.py $(VIEWS_NAME).lef

# Two instances of the GDS abutted, the pair written for viewing
.PHONY: check-seam
check-seam: views
	$(PYTHON) scripts/seam_check.py --platform $(FLOW_PLATFORM) --pair build/seam/kortrijk_spn_pair.gds \
	  $(VIEWS_NAME).gds $(VIEWS_NAME).lef

# The flat side writes the figures that the view side compares against, so
# only a failed flat run stops the loop
check-liberty: views
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  $(call check_run,views_check,$${corner},flat) || \
	    { tail -n 20 $(VIEWS_LOGS)/views_check_$${corner}_flat.log; exit 1; }; \
	  $(call check_run,views_check,$${corner},model) || status=1; \
	  tail -n 16 $(VIEWS_LOGS)/views_check_$${corner}_model.log; \
	done; \
	exit $$status

check-abutment: views
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  for side in flat model; do \
	    $(call check_run,abutted_timing,$${corner},$${side}) || status=1; \
	    tail -n 10 $(VIEWS_LOGS)/abutted_timing_$${corner}_$$side.log; \
	  done; \
	done; \
	exit $$status

# One instance with the handed-off integration SDC, each mode at each corner
check-integration: views views-sdc
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  for mode in func shift; do \
	    $(VIEWS_ENV) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	      sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/integration_timing.tcl \
	      > $(VIEWS_LOGS)/integration_timing_$${corner}_$$mode.log 2>&1 || status=1; \
	    grep -A3 '^Check' $(VIEWS_LOGS)/integration_timing_$${corner}_$$mode.log | sed 's/^/  /'; \
	    tail -n 1 $(VIEWS_LOGS)/integration_timing_$${corner}_$$mode.log; \
	  done; \
	done; \
	exit $$status

check-slvt: views
	$(PYTHON) scripts/slvt_share.py $(VIEWS_NAME).v

# ============================================================================
# Integration SDC and manifest
# ============================================================================

VIEWS_RUN ?= unnamed

.PHONY: views-sdc views-manifest

views-sdc:
	mkdir -p $(VIEWS_OUT)
	cp $(FLOW_DIR)/constraints/integration.sdc $(VIEWS_NAME)_integration.sdc

views-manifest: views views-sdc
	$(PYTHON) scripts/views_manifest.py $(VIEWS_OUT) --database $(VIEWS_DB) --run $(VIEWS_RUN)
