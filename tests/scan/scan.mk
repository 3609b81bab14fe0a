# ----------------------------------------------------------------------------
# scan.mk  Scan shift simulation of the stitched netlist
# ----------------------------------------------------------------------------

DFT_DIR       := build/dft
PLACE_NETLIST := $(DFT_DIR)/place/$(DESIGN_TOP).v

.PHONY: place-netlist scan-sim

place-netlist: $(PLACE_NETLIST)

# The placed database is the first one with stitched chains
$(PLACE_NETLIST): $(FLOW_DIR)/place.odb scripts/write_netlist.tcl
	@mkdir -p $(DFT_DIR)/logs
	NETLIST_DB=$< NETLIST_FILE=$@ PNR_THREADS=4 $(PNR_RUN) scripts/write_netlist.tcl \
	    > $(DFT_DIR)/logs/place_netlist.log 2>&1 || (tail -20 $(DFT_DIR)/logs/place_netlist.log; exit 1)

scan-sim: $(PLACE_NETLIST)
	SIMULATOR="$(SIM_NETLIST)" tests/scan/run.sh $(PLACE_NETLIST) $(FLOW_DIR)/scan_chains.txt
