# ============================================================================
# checks.mk
# Four-state, scan shift and chain simulation targets
# ============================================================================

CHECK_FLOW ?= $(or $(FLOW_BUILD),build/flow)

.PHONY: fourstate scan-shift scan-shift-final fourstate-final chain chain-full

fourstate:
	scripts/fourstate.sh

# Six abutted instances on the 8-row and the 64-row chain case
chain:
	scripts/chain.sh chain_short
	scripts/chain.sh chain_full

chain-full:
	scripts/chain.sh chain_full

# Runs on the placed database as it stands and never starts the flow
scan-shift:
	@test -f $(CHECK_FLOW)/3_place.odb || \
	  { echo "scan-shift: no $(CHECK_FLOW)/3_place.odb, run make place first"; exit 1; }
	scripts/scan_shift.sh $(CHECK_FLOW)/3_place.odb $(CHECK_FLOW)/scan_chains.txt

# ============================================================================
# Final netlist
# ============================================================================

# The scan shift run writes the final netlist and its cell models, which the
# four-state run then reuses
scan-shift-final:
	@test -f $(CHECK_FLOW)/6_final.odb || \
	  { echo "scan-shift-final: no $(CHECK_FLOW)/6_final.odb, run make final first"; exit 1; }
	scripts/scan_shift.sh $(CHECK_FLOW)/6_final.odb $(CHECK_FLOW)/4_scan_chains.txt

fourstate-final: scan-shift-final
	scripts/fourstate.sh build/scripts/scan_shift/kortrijk_spn.v \
	  build/scripts/scan_shift/cells.v build/scripts/scan_shift/stubs.v \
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
