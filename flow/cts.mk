.PHONY: $(foreach b,$(BLOCKS),$(b).cts)

define cts_rules
build/$(1)/cts.sha: build/$(1)/5_place.odb $$($(1)_views) FORCE
	@$$(call hash,$$@,flow/scripts/cts.tcl flow/$(1)/clock.tcl $$($(1)_load) build/$(1)/5_place.odb $$($(1)_sdc) $$($(1)_views))

build/$(1)/6_cts.odb: build/$(1)/cts.sha
	$$(call run_stage,$(1),$$(OPENROAD) -no_init -exit flow/scripts/cts.tcl,cts,6)

$(1).cts: build/$(1)/6_cts.odb
endef

$(foreach b,$(BLOCKS),$(eval $(call cts_rules,$(b))))

# panel data-to-clock skew at the pads on the clock-tree database, one corner a session
panel-skew: build/joplin_fsc/6_cts.odb
	CORNER=slow BLOCK=joplin_fsc BUILD_DIR=build/joplin_fsc $(OPENROAD) -no_init -exit scripts/panel_skew.tcl
	CORNER=fast BLOCK=joplin_fsc BUILD_DIR=build/joplin_fsc $(OPENROAD) -no_init -exit scripts/panel_skew.tcl

panel-skew-selftest: build/joplin_fsc/6_cts.odb
	@if CORNER=slow BLOCK=joplin_fsc BUILD_DIR=build/joplin_fsc PANEL_EXTRA=tests/cases/panel_late_branch.tcl \
	    $(OPENROAD) -no_init -exit scripts/panel_skew.tcl > build/joplin_fsc/logs/panel_late.log 2>&1; then \
	  echo "panel_skew passed a panel branch 2 ns late"; exit 1; \
	else \
	  grep "PANEL" build/joplin_fsc/logs/panel_late.log; echo "panel_skew failed the late branch, as it must"; \
	fi
