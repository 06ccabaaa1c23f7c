.PHONY: signoff signoff-partition signoff-chip checks

SIGNOFF_ARGS ?=

# whole sign-off runs, the partition first, since the chip's levels check
# reads the partition's passed run
signoff-partition: motion_est.gds
	signoff run signoff/motion_est.toml $(SIGNOFF_ARGS) --out build/signoff/motion_est

signoff-chip: joplin_fsc.gds
	signoff run signoff/joplin_fsc.toml $(SIGNOFF_ARGS) --out build/signoff/joplin_fsc

# the project's own checks on the final databases
checks: panel-skew clock-report flat-timing utilization four-state scan-shift

signoff:
	-$(MAKE) signoff-partition
	-$(MAKE) signoff-chip
	$(MAKE) -k checks SCAN_STAGE=final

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
