.PHONY: signoff signoff-partition signoff-chip checks

SIGNOFF_ARGS ?=

# whole sign-off runs, the partition first, since the chip's levels check
# reads the partition's passed run
signoff-partition: motion_est.gds
	signoff run signoff/motion_est.toml $(SIGNOFF_ARGS) --out build/signoff/motion_est

signoff-chip: joplin_fsc.gds
	signoff run signoff/joplin_fsc.toml $(SIGNOFF_ARGS) --out build/signoff/joplin_fsc

# the project's own checks on the final databases
checks: panel-skew-final clock-report-final clock-report-capture-selftest flat-timing view-modes utilization four-state scan-shift scan-capture antenna-strict kit-drc kit-drc-selftest wide-space wide-space-selftest bonding keepout-check clock-gating

# Every part runs, and the target fails if any part failed. The chip is
# built while the partition is judged, and the own checks run beside the
# chip's sign-off once the chip is built; each pair touches disjoint files.
signoff:
	@status=0; \
	$(MAKE) motion_est.gds motion_est.abstract || status=1; \
	$(MAKE) signoff-partition > build/signoff_partition.log 2>&1 & partition=$$!; \
	chip=0; $(MAKE) joplin_fsc.gds || { status=1; chip=1; }; \
	wait $$partition || status=1; cat build/signoff_partition.log; \
	if [ $$chip -eq 0 ]; then \
	  $(MAKE) -k checks SCAN_STAGE=final > build/checks.log 2>&1 & checks=$$!; \
	  $(MAKE) signoff-chip || status=1; \
	  wait $$checks || status=1; cat build/checks.log; \
	else \
	  $(MAKE) signoff-chip || status=1; \
	  $(MAKE) -k checks SCAN_STAGE=final || status=1; \
	fi; \
	exit $$status

# hand-off views of both levels, from their final databases
.PHONY: handoff handoff-manifest-selftest joplin_fsc.abstract keepout-abstract
MODES := func bist shift capture
# make handoff RUN=<run> names the run in build/handoff/manifest.txt; its
# sign-off reports are read from HANDOFF_SIGNOFF/<level>/report.json;
# RUN_COMMIT=<commit> names the commit that built the run, when the views
# are handed off at a later one
RUN ?=
RUN_COMMIT ?=
HANDOFF_SIGNOFF ?= build/signoff

build/joplin_fsc/abstract.sha: build/joplin_fsc/final.odb $(foreach c,$(CORNERS),build/joplin_fsc/final_$(c).spef) FORCE
	@$(call hash,$@,flow/scripts/abstract.tcl $(joplin_fsc_load) build/joplin_fsc/final.odb $(foreach c,$(CORNERS),build/joplin_fsc/final_$(c).spef) $(joplin_fsc_sdc))

# the slow session writes the chip's lef as well
build/joplin_fsc/joplin_fsc.lef build/joplin_fsc/joplin_fsc_slow.lib &: build/joplin_fsc/abstract.sha
	$(call run_stage,joplin_fsc,ABSTRACT_STAGE=final CORNER=slow $(OPENROAD) -no_init -exit flow/scripts/abstract.tcl,abstract_slow,10)

build/joplin_fsc/joplin_fsc_%.lib: build/joplin_fsc/abstract.sha
	$(call run_stage,joplin_fsc,ABSTRACT_STAGE=final CORNER=$* $(OPENROAD) -no_init -exit flow/scripts/abstract.tcl,abstract_$*,10)

joplin_fsc.abstract: build/joplin_fsc/joplin_fsc.lef $(foreach c,$(CORNERS),build/joplin_fsc/joplin_fsc_$(c).lib)

# one sdc a mode, with that mode's constants and the reference pins resolved
define handoff_sdc_rules
build/$(1)/handoff_%.sdc: build/$(1)/final.odb build/$(1)/final_slow.spef $$($(1)_views) $$($(1)_load) flow/scripts/handoff_sdc.tcl $$($(1)_sdc)
	$$(call run_stage,$(1),SIGNOFF_MODE=$$* HANDOFF_SDC=$$@ $$(OPENROAD) -no_init -exit flow/scripts/handoff_sdc.tcl,handoff_sdc_$$*,11)
endef
$(foreach b,$(BLOCKS),$(eval $(call handoff_sdc_rules,$(b))))

# keep-out abstract for the analog team, with a clip of the chip's layout
# (its paths are set in flow/checks.mk, which is read first)
$(keepout_lef): build/joplin_fsc/final.odb flow/scripts/keepout_abstract.tcl flow/joplin_fsc/setup.tcl
	$(call run_stage,joplin_fsc,KEEPOUT_DIR=$(KEEPOUT_DIR) $(OPENROAD) -no_init -exit flow/scripts/keepout_abstract.tcl,keepout_abstract,11)

$(keepout_clip): build/joplin_fsc/final.gds $(keepout_lef) flow/scripts/keepout_clip.py
	$(PYTHON_EXE) flow/scripts/keepout_clip.py --gds build/joplin_fsc/final.gds --top joplin_fsc --lef $(keepout_lef) --out $@

$(keepout_picture): $(keepout_clip) flow/scripts/keepout_picture.py
	$(PYTHON_EXE) flow/scripts/keepout_picture.py $(keepout_clip) $(keepout_lef) $@

keepout-abstract: $(keepout_lef) $(keepout_clip) $(keepout_picture)

handoff_views = build/$(1)/final.gds build/$(1)/$(1).lef build/$(1)/final.v \
  $(foreach c,$(CORNERS),build/$(1)/$(1)_$(c).lib build/$(1)/final_$(c).spef) \
  $(foreach m,$(MODES),build/$(1)/handoff_$(m).sdc)

handoff: $(foreach b,$(BLOCKS),$(call handoff_views,$(b))) keepout-abstract keepout-check
	@for block in $(BLOCKS); do \
	  dir=build/handoff/$$block; rm -rf $$dir; mkdir -p $$dir; \
	  cp build/$$block/final.gds $$dir/$$block.gds; \
	  cp build/$$block/final.v $$dir/$$block.v; \
	  cp build/$$block/$$block.lef $$dir/; \
	  for corner in $(CORNERS); do \
	    cp build/$$block/$${block}_$$corner.lib $$dir/; \
	    cp build/$$block/final_$$corner.spef $$dir/$${block}_$$corner.spef; \
	  done; \
	  for mode in $(MODES); do \
	    cp build/$$block/handoff_$$mode.sdc $$dir/$${block}_$$mode.sdc; \
	  done; \
	  echo "$$block: $$(ls $$dir | tr '\n' ' ')"; \
	done
	@echo "keepout: $$(ls $(KEEPOUT_DIR) | tr '\n' ' ')"
	@cd build/handoff && sha256sum */* > sha256.txt
	RUN_COMMIT="$(RUN_COMMIT)" python3 scripts/handoff_manifest.py "$(RUN)" build/handoff build/handoff/manifest.txt \
	  $(foreach b,$(BLOCKS),$(b)=$(HANDOFF_SIGNOFF)/$(b)/report.json)

# the manifest must refuse a report whose run read another GDS, and a failed one
handoff-manifest-selftest:
	bash tests/cases/handoff_manifest_selftest.sh

# the clock checks on the final databases, with their extracted parasitics
.PHONY: panel-skew-final clock-report-final
panel-skew-final: build/joplin_fsc/final.odb
	@status=0; for corner in slow fast; do \
	  CORNER=$$corner BLOCK=joplin_fsc BUILD_DIR=build/joplin_fsc PANEL_DB=build/joplin_fsc/final.odb \
	    PANEL_SPEF=build/joplin_fsc/final_$$corner.spef $(OPENROAD) -no_init -exit scripts/panel_skew.tcl \
	    > build/joplin_fsc/logs/panel_skew_final_$$corner.log 2>&1 || status=1; \
	  grep -E "^(PANEL|panel skew|note)" build/joplin_fsc/logs/panel_skew_final_$$corner.log | sed "s/^/$$corner: /"; \
	done; exit $$status

# a test branch 2 ns late must fail the clock report in capture
.PHONY: clock-report-capture-selftest
clock-report-capture-selftest: build/joplin_fsc/final.odb
	@mkdir -p build/clock_capture_selftest/logs
	BLOCK=joplin_fsc BUILD_DIR=build/clock_capture_selftest DB_IN=build/joplin_fsc/final.odb \
	  DB_OUT=build/clock_capture_selftest/late_test.odb $(OPENROAD) -no_init -exit tests/cases/clock_late_test_branch.tcl \
	  > build/clock_capture_selftest/logs/late_test.log 2>&1
	@if SIGNOFF_MODE=capture CORNER=slow BLOCK=joplin_fsc BUILD_DIR=build/clock_capture_selftest \
	    DB=build/clock_capture_selftest/late_test.odb $(OPENROAD) -no_init -exit scripts/clock_report.tcl \
	    > build/clock_capture_selftest/logs/report.log 2>&1; then \
	  echo "clock_report passed a test branch 2 ns late in capture"; exit 1; \
	elif grep -q "^CLOCK FAIL: clk test u_spi_clock_mux is +" build/clock_capture_selftest/logs/report.log; then \
	  grep "^CLOCK FAIL" build/clock_capture_selftest/logs/report.log; echo "clock_report failed the late test branch, as it must"; \
	else \
	  grep "^CLOCK FAIL" build/clock_capture_selftest/logs/report.log; echo "clock_report failed, but not on the late test branch"; exit 1; \
	fi

# The chip's groups differ in capture, where the clock muxes put the pixel
# and SPI trees on clk (shift has the same clocks), so it is reported in
# capture as well; the partition's clocks are the same in every mode.
clock-report-final: build/motion_est/final.odb build/joplin_fsc/final.odb
	@status=0; for run in motion_est:func joplin_fsc:func joplin_fsc:capture; do \
	  block=$${run%%:*}; mode=$${run##*:}; for corner in slow fast; do \
	  log=build/$$block/logs/clock_report_final_$$(test $$mode = func || echo $${mode}_)$$corner.log; \
	  SIGNOFF_MODE=$$mode CORNER=$$corner BLOCK=$$block BUILD_DIR=build/$$block DB=build/$$block/final.odb \
	    SPEF=build/$$block/final_$$corner.spef $(OPENROAD) -no_init -exit scripts/clock_report.tcl \
	    > $$log 2>&1 || status=1; \
	  grep "^CLOCK" $$log | sed "s/^/$$block $$mode $$corner: /"; \
	done; done; exit $$status
