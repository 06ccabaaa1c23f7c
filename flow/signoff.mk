.PHONY: signoff signoff-partition signoff-chip checks

SIGNOFF_ARGS ?=

# whole sign-off runs, the partition first, since the chip's levels check
# reads the partition's passed run
signoff-partition: motion_est.gds
	signoff run signoff/motion_est.toml $(SIGNOFF_ARGS) --out build/signoff/motion_est

signoff-chip: joplin_fsc.gds
	signoff run signoff/joplin_fsc.toml $(SIGNOFF_ARGS) --out build/signoff/joplin_fsc

# the project's own checks on the final databases
checks: panel-skew-final clock-report-final flat-timing utilization four-state scan-shift antenna-strict

# every part runs, and the target fails if any part failed
signoff:
	@status=0; \
	$(MAKE) signoff-partition || status=1; \
	$(MAKE) signoff-chip || status=1; \
	$(MAKE) -k checks SCAN_STAGE=final || status=1; \
	exit $$status

# hand-off views of both levels, from their final databases
.PHONY: handoff joplin_fsc.abstract

build/joplin_fsc/abstract.sha: build/joplin_fsc/final.odb $(foreach c,$(CORNERS),build/joplin_fsc/final_$(c).spef) FORCE
	@$(call hash,$@,flow/scripts/abstract.tcl $(joplin_fsc_load) build/joplin_fsc/final.odb $(foreach c,$(CORNERS),build/joplin_fsc/final_$(c).spef) $(joplin_fsc_sdc))

build/joplin_fsc/joplin_fsc_%.lib: build/joplin_fsc/abstract.sha
	$(call run_stage,joplin_fsc,ABSTRACT_STAGE=final CORNER=$* $(OPENROAD) -no_init -exit flow/scripts/abstract.tcl,abstract_$*,10)

joplin_fsc.abstract: $(foreach c,$(CORNERS),build/joplin_fsc/joplin_fsc_$(c).lib)

handoff: joplin_fsc.gds motion_est.gds joplin_fsc.abstract
	@for block in $(BLOCKS); do \
	  dir=build/handoff/$$block; rm -rf $$dir; mkdir -p $$dir; \
	  cp build/$$block/final.gds build/$$block/$$block.lef build/$$block/final.v constraints/$$block.sdc $$dir/; \
	  for corner in $(CORNERS); do \
	    cp build/$$block/$${block}_$$corner.lib build/$$block/final_$$corner.spef $$dir/; \
	  done; \
	  echo "$$block: $$(ls $$dir | tr '\n' ' ')"; \
	done

# the clock checks on the final databases, with their extracted parasitics
.PHONY: panel-skew-final clock-report-final
panel-skew-final: build/joplin_fsc/final.odb
	@status=0; for corner in slow fast; do \
	  CORNER=$$corner BLOCK=joplin_fsc BUILD_DIR=build/joplin_fsc PANEL_DB=build/joplin_fsc/final.odb \
	    PANEL_SPEF=build/joplin_fsc/final_$$corner.spef $(OPENROAD) -no_init -exit scripts/panel_skew.tcl \
	    > build/joplin_fsc/logs/panel_skew_final_$$corner.log 2>&1 || status=1; \
	  grep "^PANEL" build/joplin_fsc/logs/panel_skew_final_$$corner.log | sed "s/^/$$corner: /"; \
	done; exit $$status

clock-report-final: build/motion_est/final.odb build/joplin_fsc/final.odb
	@status=0; for block in $(BLOCKS); do for corner in slow fast; do \
	  CORNER=$$corner BLOCK=$$block BUILD_DIR=build/$$block DB=build/$$block/final.odb \
	    SPEF=build/$$block/final_$$corner.spef $(OPENROAD) -no_init -exit scripts/clock_report.tcl \
	    > build/$$block/logs/clock_report_final_$$corner.log 2>&1 || status=1; \
	  grep "^CLOCK" build/$$block/logs/clock_report_final_$$corner.log | sed "s/^/$$block $$corner: /"; \
	done; done; exit $$status
