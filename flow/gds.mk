.PHONY: $(foreach b,$(BLOCKS),$(b).gds $(b).density) gds-selftest

GDS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

# layouts behind each level's lefs
motion_est_gds_files := $(GDS_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(GDS_KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
joplin_fsc_gds_files := $(GDS_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(GDS_KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds \
  $(GDS_KIT)/sg13g2_io/gds/sg13g2_io.gds $(GDS_PLATFORM)/gds/bondpad_70x70.gds
motion_est_gds_blocks :=
joplin_fsc_gds_blocks := build/motion_est/final.gds

# the kit's sram layouts leave some edge cells of the bit array empty
GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_

# stream_inputs(block, def)
stream_inputs = --def $(2) --top $(1) --tech $(GDS_PLATFORM)/sg13g2.lyt --map $(GDS_PLATFORM)/sg13g2.map \
  $(foreach f,$($(1)_lefs),--lef $(f)) $(foreach f,$($(1)_gds_files),--gds $(f)) \
  $(foreach f,$($(1)_gds_blocks),--block-gds $(f)) --allow-empty '$(GDS_ALLOW_EMPTY)'

# The partition brings its own fill, since the top may draw no Activ or
# GatPoly over a cell, and leaves TopMetal2 to the top. The chip fills inside
# its seal ring, whose inner edge lies 36.4 um in from the die edge.
motion_est_gds_options := --fill-layers Activ,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1 --fill-margin 1.0
joplin_fsc_gds_options := --fill-layers Activ,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2 \
  --fill-margin 40.0 --seal-ring build/joplin_fsc/sealring.gds
joplin_fsc_gds_extra := build/joplin_fsc/sealring.gds

define gds_rules
build/$(1)/gds.sha: build/$(1)/final.odb $$($(1)_gds_blocks) $$($(1)_gds_extra) FORCE
	@$$(call hash,$$@,flow/scripts/gds.py flow/scripts/fill.py build/$(1)/final.def $$($(1)_gds_blocks) $$($(1)_gds_extra))

build/$(1)/final.gds: build/$(1)/gds.sha
	$$(call run_stage,$(1),$$(PYTHON_EXE) flow/scripts/gds.py $$(call stream_inputs,$(1),build/$(1)/final.def) \
	  $$($(1)_gds_options) --report build/$(1)/reports/gds.txt --out build/$(1)/final.gds,gds,10)

$(1).gds: build/$(1)/final.gds

# the kit's density rules on the streamed layout
$(1).density: build/$(1)/final.gds
	rm -rf build/$(1)/density
	@status=0; \
	$$(PYTHON_EXE) $$(GDS_DRC)/run_drc.py --path=build/$(1)/final.gds --topcell=$(1) --density_only \
	  --density_thr=$$(THREADS) --run_dir=build/$(1)/density > build/$(1)/logs/10_density.log 2>&1 || status=$$$$?; \
	grep -h "Density %\|Violated rules" build/$(1)/logs/10_density.log | sed 's/.*) : //'; \
	exit $$$$status
endef

$(foreach b,$(BLOCKS),$(eval $(call gds_rules,$(b))))

# redone when the script or the final DEF (the die) changes in content
build/joplin_fsc/sealring.sha: build/joplin_fsc/final.odb FORCE
	@$(call hash,$@,flow/scripts/sealring.sh build/joplin_fsc/final.def)

build/joplin_fsc/sealring.gds: build/joplin_fsc/sealring.sha
	@mkdir -p build/joplin_fsc/logs
	PYTHON_EXE=$(PYTHON_EXE) bash flow/scripts/sealring.sh build/joplin_fsc/final.def $@ > build/joplin_fsc/logs/10_sealring.log 2>&1

# a def whose routing names a via it no longer defines must not stream
gds-selftest: build/motion_est/final.odb
	@mkdir -p build/gds_selftest
	bash tests/cases/gds_undefined_via.sh build/motion_est/final.def build/gds_selftest/undefined_via.def
	@if $(PYTHON_EXE) flow/scripts/gds.py $(call stream_inputs,motion_est,build/gds_selftest/undefined_via.def) \
	    --out build/gds_selftest/undefined_via.gds > build/gds_selftest/undefined_via.log 2>&1; then \
	  echo "gds.py streamed a def with an undefined via"; exit 1; \
	else \
	  grep "gds:" build/gds_selftest/undefined_via.log; echo "gds.py refused the undefined via, as it must"; \
	fi
