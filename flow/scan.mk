.PHONY: scan-shift scan-shift-selftest

# netlists under test: 5_place after placement, final for sign-off
SCAN_STAGE ?= 5_place
SCAN_TOP_NETLIST ?= build/joplin_fsc/$(SCAN_STAGE).v
SCAN_PARTITION_NETLIST ?= build/motion_est/$(SCAN_STAGE).v
SCAN_CHAINS ?= build/joplin_fsc/reports/scan_chains.tsv

# placement writes the netlist and the chain lists with its database
build/%/5_place.v build/%/reports/scan_chains.tsv: build/%/5_place.odb ;
build/%/final.v: build/%/final.odb ;

# scan shift through all four chains from the chip's pads, and its self-test
scan-shift: $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST) $(SCAN_CHAINS)
	TOP_NETLIST=$(SCAN_TOP_NETLIST) PARTITION_NETLIST=$(SCAN_PARTITION_NETLIST) CHAINS=$(SCAN_CHAINS) \
	  bash tests/scan_shift/run.sh

scan-shift-selftest: $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST) $(SCAN_CHAINS)
	@mkdir -p build/scan_shift_bad
	tclsh tests/scan_shift/swap_scan_inputs.tcl $(SCAN_TOP_NETLIST) $(SCAN_CHAINS) build/scan_shift_bad/top.v
	@if OUT=build/scan_shift_bad TOP_NETLIST=build/scan_shift_bad/top.v PARTITION_NETLIST=$(SCAN_PARTITION_NETLIST) \
	    CHAINS=$(SCAN_CHAINS) bash tests/scan_shift/run.sh > build/scan_shift_bad.log 2>&1; then \
	  echo "scan shift passed a netlist with two scan inputs swapped"; exit 1; \
	else \
	  grep "SCAN-SHIFT" build/scan_shift_bad.log; echo "scan shift failed the broken netlist, as it must"; \
	fi
