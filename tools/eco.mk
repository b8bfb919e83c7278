# Metal-only ECO: the patch's logic mapped onto the spare kinds by synthesis (gatesyn)
$(ECO_SPARE_DIR)/patch_mapped.v: $(ECO_SPARE_DIR)/patch_logic.v tools/spare_map.tcl
	SPARE_KINDS="$$(cat $(ECO_SPARE_DIR)/kinds.txt)" FLOW_HOME=$(FLOW_HOME) $(SYNTH) tools/spare_map.tcl \
		$(ECO_SPARE_DIR)/patch_logic.v $@ > $(ECO_SPARE_DIR)/map.log 2>&1 \
		|| { tail -20 $(ECO_SPARE_DIR)/map.log; exit 1; }
	grep -E "^Note: \[(FLOW-040|PROOF-001)\]" $(ECO_SPARE_DIR)/map.log
