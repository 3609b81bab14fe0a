# ----------------------------------------------------------------------------
# scan.mk  Scan shift simulation of the stitched netlist
# ----------------------------------------------------------------------------

DFT_DIR         := build/dft
NETLIST_STAGE   ?= place
STAGE_NETLIST   := $(DFT_DIR)/$(NETLIST_STAGE)/$(DESIGN_TOP).v
SCAN_CHAIN_LIST := $(FLOW_DIR)/scan_chains.txt

.PHONY: stage-netlist scan-sim

stage-netlist: $(STAGE_NETLIST)

# Netlist of any stage database from placement on, where the chains exist
$(DFT_DIR)/%/$(DESIGN_TOP).v: $(FLOW_DIR)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(DFT_DIR)/logs
	NETLIST_DB=$< NETLIST_FILE=$@ PNR_THREADS=4 $(PNR_RUN) scripts/write_netlist.tcl \
	    > $(DFT_DIR)/logs/netlist_$*.log 2>&1 || (tail -20 $(DFT_DIR)/logs/netlist_$*.log; exit 1)

scan-sim: $(STAGE_NETLIST)
	SIMULATOR="$(SIM_NETLIST)" tests/scan/run.sh $(STAGE_NETLIST) $(SCAN_CHAIN_LIST)
