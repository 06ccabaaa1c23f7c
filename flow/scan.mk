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

# netlists under capture, and the reference netlists after synthesis
CAPTURE_STAGE ?= final
CAPTURE_TOP_NETLIST ?= build/joplin_fsc/$(CAPTURE_STAGE).v
CAPTURE_PARTITION_NETLIST ?= build/motion_est/$(CAPTURE_STAGE).v
CAPTURE_TOP_REFERENCE ?= build/joplin_fsc/1_synth.v
CAPTURE_PARTITION_REFERENCE ?= build/motion_est/1_synth.v
CAPTURE_CHAINS ?= build/joplin_fsc/reports/scan_chains.tsv
CAPTURE_PARTITION_CHAINS ?= build/motion_est/reports/scan_chains.tsv
CAPTURE_SEEDS ?= 1 2 3
# Only the registers that capture SRAM outputs should be unknown to the
# reference, 5.5% of both levels' registers, so a larger mask fails.
CAPTURE_MASK_BOUND ?= 6
# The vid_de input register captures the pad's held level in every pattern,
# so no mask can hide its inverted D input.
CAPTURE_BROKEN ?= u_core.u_video_in.in_de$$_DFF_PN0_
capture_inputs = $(CAPTURE_TOP_NETLIST) $(CAPTURE_PARTITION_NETLIST) $(CAPTURE_TOP_REFERENCE) \
  $(CAPTURE_PARTITION_REFERENCE) $(CAPTURE_CHAINS) $(CAPTURE_PARTITION_CHAINS)
capture_run = PARTITION_NETLIST=$(CAPTURE_PARTITION_NETLIST) TOP_REFERENCE=$(CAPTURE_TOP_REFERENCE) \
  PARTITION_REFERENCE=$(CAPTURE_PARTITION_REFERENCE) CHAINS=$(CAPTURE_CHAINS) \
  PARTITION_CHAINS=$(CAPTURE_PARTITION_CHAINS) SEEDS="$(CAPTURE_SEEDS)" MASK_BOUND=$(CAPTURE_MASK_BOUND) \
  bash tests/scan_capture/run.sh

.PHONY: scan-capture scan-capture-selftest

# one capture cycle of pseudo-random patterns through every chain, and its
# self-test on a register whose D input is inverted
scan-capture: $(capture_inputs)
	TOP_NETLIST=$(CAPTURE_TOP_NETLIST) $(capture_run)

scan-capture-selftest: $(capture_inputs)
	@mkdir -p build/scan_capture_bad
	python3 tests/scan_capture/invert_data.py $(CAPTURE_TOP_NETLIST) '$(CAPTURE_BROKEN)' build/scan_capture_bad/top.v
	@if OUT=build/scan_capture_bad TOP_NETLIST=build/scan_capture_bad/top.v $(capture_run) > build/scan_capture_bad.log 2>&1; then \
	  echo 'scan capture passed a netlist with the D input of $(CAPTURE_BROKEN) inverted'; exit 1; \
	elif grep -qF ' $(CAPTURE_BROKEN): got' build/scan_capture_bad.log; then \
	  grep "^mismatch\|^SCAN-CAPTURE" build/scan_capture_bad.log; \
	  echo 'scan capture failed the broken netlist at $(CAPTURE_BROKEN), as it must'; \
	else \
	  tail -5 build/scan_capture_bad.log; echo 'scan capture failed the broken netlist, but not at $(CAPTURE_BROKEN)'; exit 1; \
	fi
