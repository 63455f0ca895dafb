# ============================================================================
# checks.mk
# Four-state, scan shift and chain simulation targets
# ============================================================================

CHECK_FLOW ?= $(FLOW_BUILD)

# Input register lead that the clock tree check holds for each grade. It
# stands here and not with the grade's flow settings, which every flow stage
# hashes.
lead_target_1g0 := 35.0
lead_target_1g2 := 20.0
LEAD_TARGET_PS  := $(lead_target_$(GRADE))

# Each grade's scripts work under its own build folder, so both grades can
# run side by side
CHECK_ENV := env GRADE=$(GRADE) GRADE_BUILD=$(GRADE_BUILD) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
  RESET_BUDGET_PS=$(RESET_BUDGET_PS) LEAD_TARGET_PS=$(LEAD_TARGET_PS)
CHECK_WORK := $(GRADE_BUILD)/scripts

# The recipes of these two stand in the Makefile, so the grade reaches their
# scripts through the environment
clock-tree-check: export LEAD_TARGET = $(LEAD_TARGET_PS)
check-bad-inputs: export GRADE := $(GRADE)

.PHONY: fourstate scan-shift scan-shift-final fourstate-final chain chain-full

fourstate:
	$(CHECK_ENV) scripts/fourstate.sh

# Six abutted instances on the 8-row and the 64-row chain case
chain:
	$(CHECK_ENV) scripts/chain.sh chain_short
	$(CHECK_ENV) scripts/chain.sh chain_full

chain-full:
	$(CHECK_ENV) scripts/chain.sh chain_full

# Runs on the placed database as it stands and never starts the flow
scan-shift:
	@test -f $(CHECK_FLOW)/3_place.odb || \
	  { echo "scan-shift: no $(CHECK_FLOW)/3_place.odb, run make place first"; exit 1; }
	$(CHECK_ENV) scripts/scan_shift.sh $(CHECK_FLOW)/3_place.odb $(CHECK_FLOW)/scan_chains.txt

# ============================================================================
# Final netlist
# ============================================================================

# The scan shift run writes the final netlist and its cell models, which the
# four-state run then reuses
scan-shift-final:
	@test -f $(CHECK_FLOW)/6_final.odb || \
	  { echo "scan-shift-final: no $(CHECK_FLOW)/6_final.odb, run make final first"; exit 1; }
	$(CHECK_ENV) scripts/scan_shift.sh $(CHECK_FLOW)/6_final.odb $(CHECK_FLOW)/4_scan_chains.txt

fourstate-final: scan-shift-final
	$(CHECK_ENV) scripts/fourstate.sh $(CHECK_WORK)/scan_shift/kortrijk_spn.v \
	  $(CHECK_WORK)/scan_shift/cells.v $(CHECK_WORK)/scan_shift/stubs.v \
	  tb/cells/ICGx2_ASAP7_75t_L.v

# ============================================================================
# Reports
# ============================================================================

.PHONY: buffer-report

# Hold buffers of the final database by path class, clock buffers by role
buffer-report:
	CHECK_DB=$(CHECK_FLOW)/6_final.odb openroad -no_init -exit scripts/buffer_report.tcl

# ============================================================================
# Drop-in
# ============================================================================

.PHONY: check-drop-in

# The integration SDC is written apart from the other views, so it is
# written first as well
check-drop-in: views views-sdc
	$(PYTHON) scripts/drop_in.py $(VIEWS_OUT)
