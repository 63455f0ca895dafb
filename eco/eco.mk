# ============================================================================
# eco.mk
# Metal-only change of the released database on spare cells
# ============================================================================

ECO_PATCH   ?= eco/rehearsal.patch
ECO_DIR     := $(GRADE_BUILD)/metal_eco
ECO_OUT     := $(abspath $(ECO_DIR))
ECO_SOURCE  := $(ECO_OUT)/source
ECO_SCRIPTS := $(FLOW_PROJECT)/eco/scripts
ECO_ENV     := $(FLOW_ENV) ECO_BUILD=$(ECO_OUT)
ECO_SIGNOFF := signoff run signoff/$(GRADE_NAME)_eco.toml

# The patch may change these, and is applied to a copy of them
ECO_COPY := rtl tb tests model doc flow design.json

.PHONY: metal-eco metal-eco-rewire metal-eco-directed metal-eco-bad-inputs metal-eco-signoff

# ============================================================================
# Patched copy and its synthesis
# ============================================================================

metal_eco_source = rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && \
  cp -r $(ECO_COPY) $(ECO_SOURCE)/ && \
  patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_PATCH) && \
  ( cd $(ECO_SOURCE) && $(PYTHON) tests/eco/gen_eco_cases.py ) && \
  $(PYTHON) $(ECO_SCRIPTS)/design_json.py $(ECO_SOURCE) $(ECO_DIR)/source \
    --settings $(FLOW_SCRIPTS)/settings.tcl --kinds $(ECO_OUT)/kinds.json \
    --period-ps $(CLOCK_PERIOD_PS) > $(ECO_OUT)/design.json

metal_eco_synth = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ECO_SOURCE)/flow/config.mk WORK_HOME=$(ECO_OUT)/orfs NUM_CORES=$(NUM_CORES) \
  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) RESET_BUDGET_PS=$(RESET_BUDGET_PS) \
  do-yosys-canonicalize do-yosys do-1_synth && \
  cp $(ECO_OUT)/orfs/results/asap7/kortrijk_spn/base/1_2_yosys.v $(ECO_OUT)/1_synth.v

ECO_INPUTS := $(ECO_PATCH) $(wildcard rtl/*.sv) design.json $(FLOW_DIR)/config.mk \
  model/spn_model.py tests/gen_cases.py $(ECO_SCRIPTS)/design_json.py $(FLOW_SCRIPTS)/settings.tcl \
  $(FLOW_DIR)/grades/$(GRADE).mk

# ============================================================================
# Stage
# ============================================================================

# The released database is only read. Each step runs again when the content
# of its inputs changes. make metal-eco-rewire stops ahead of the route, with
# the spares taken in eco_changes.txt.
metal-eco-rewire: gds
	@mkdir -p $(ECO_OUT)
	$(call flow_stage,metal_eco_access,$(ECO_OUT)/blocked_spares.txt, \
	  $(FINAL_ODB) $(ECO_SCRIPTS)/spare_access.tcl $(ECO_SCRIPTS)/wires.tcl $(FLOW_SCRIPTS)/settings.tcl, \
	  env $(ECO_ENV) ECO_FINAL_DB=$(abspath $(FINAL_ODB)) ECO_BLOCKED=$(ECO_OUT)/blocked_spares.txt \
	    openroad -no_init -exit $(ECO_SCRIPTS)/spare_access.tcl)
	$(call flow_stage,metal_eco_source,$(ECO_OUT)/design.json, \
	  $(ECO_INPUTS), \
	  $(metal_eco_source))
	$(call flow_stage,metal_eco_synth,$(ECO_OUT)/1_synth.v, \
	  $(ECO_OUT)/design.json, \
	  $(metal_eco_synth))
	$(call flow_stage,metal_eco_cones,$(ECO_OUT)/cones.json, \
	  $(ECO_OUT)/design.json $(ECO_OUT)/kinds.json $(ECO_SCRIPTS)/cones.py, \
	  $(PYTHON) $(ECO_SCRIPTS)/cones.py --released rtl --changed $(ECO_SOURCE)/rtl \
	    --top kortrijk_spn --files design.json --kinds $(ECO_OUT)/kinds.json \
	    --out $(ECO_OUT)/cones.json)
	$(call flow_stage,metal_eco_rewire,$(ECO_OUT)/6_eco_netlist.odb, \
	  $(ECO_OUT)/cones.json $(FINAL_ODB) $(ECO_SCRIPTS)/rewire.tcl $(FLOW_SCRIPTS)/settings.tcl \
	  $(ECO_OUT)/blocked_spares.txt, \
	  env $(ECO_ENV) ECO_CONES=$(ECO_OUT)/cones.json ECO_BLOCKED=$(ECO_OUT)/blocked_spares.txt \
	    openroad -no_init -exit $(ECO_SCRIPTS)/rewire.tcl)

metal-eco: metal-eco-rewire
	$(call flow_stage,metal_eco_route,$(ECO_OUT)/6_final.odb, \
	  $(ECO_OUT)/6_eco_netlist.odb $(ECO_OUT)/eco_nets.txt $(ECO_SCRIPTS)/route.tcl \
	  $(ECO_SCRIPTS)/wires.tcl, \
	  env $(ECO_ENV) ECO_DB=$(ECO_OUT)/6_eco_netlist.odb ECO_NETS=$(ECO_OUT)/eco_nets.txt \
	    ECO_OUT=$(ECO_OUT)/6_final.odb openroad -no_init -exit $(ECO_SCRIPTS)/route.tcl)
	$(call flow_stage,metal_eco_final,$(ECO_OUT)/6_final.v, \
	  $(ECO_OUT)/6_final.odb $(ECO_SCRIPTS)/final.tcl $(FLOW_LATE), \
	  env $(ECO_ENV) openroad -no_init -exit $(ECO_SCRIPTS)/final.tcl)
	$(call flow_stage,metal_eco_gds,$(ECO_OUT)/6_final.gds, \
	  $(ECO_OUT)/6_final.def $(FLOW_SCRIPTS)/gds_stream.py, \
	  env $(FLOW_ENV) FLOW_BUILD=$(ECO_OUT) klayout -zz -r $(FLOW_SCRIPTS)/gds_stream.py)
	$(call flow_stage,metal_eco_image,$(ECO_OUT)/6_final_units.png, \
	  $(ECO_OUT)/6_final.def $(ECO_OUT)/eco_changes.txt $(FLOW_SCRIPTS)/unit_image.py, \
	  env $(FLOW_ENV) FLOW_BUILD=$(ECO_OUT) UNIT_HIGHLIGHT=$(ECO_OUT)/eco_changes.txt \
	    klayout -zz -r $(FLOW_SCRIPTS)/unit_image.py)

# ============================================================================
# Checks of the change
# ============================================================================

# The directed test of the change fails on the released RTL and passes on
# the changed RTL and on the netlist of the changed layout
metal-eco-directed: metal-eco
	eco/scripts/directed.sh $(ECO_SOURCE) $(ECO_OUT)/6_final.v

# Each check of the stage once on a bad input, which it must reject
metal-eco-bad-inputs: metal-eco
	ECO_DIR=$(ECO_DIR) FLOW_BUILD=$(FLOW_BUILD) eco/scripts/bad_inputs.sh

metal-eco-signoff: metal-eco
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) -j $(NUM_CORES) --out build/signoff/$(GRADE_NAME)_eco
