.PHONY: flat-timing flat-timing-selftest utilization utilization-placed utilization-selftest

# flat timing of the chip with the partition inside, every mode at the slow and fast corners
flat-timing:
	bash scripts/flat_timing.sh

flat-timing-selftest:
	bash tests/cases/flat_selftest.sh

# utilization by the plan's definition
# BLOCK and DB count only from the command line, so that a BLOCK left in the
# shell's environment does not narrow the run.
util_given = $(if $(filter command line,$(origin $(1))),$($(1)))
util_blocks = $(or $(call util_given,BLOCK),$(BLOCKS))
util_banner := '^(OpenROAD|Features|This program|Components)'

# run_utilization(default database name, band)
define run_utilization
	@if [ -n "$(call util_given,DB)" ] && [ -z "$(call util_given,BLOCK)" ]; then echo "UTIL FAIL: DB needs BLOCK"; exit 1; fi
	@mkdir -p build/utilization; failed=0; \
	for block in $(util_blocks); do \
	  BLOCK=$$block DB=$(or $(call util_given,DB),build/$$block/$(1)) UTIL_BAND="$(2)" \
	    $(OPENROAD) -no_init -exit scripts/utilization.tcl > build/utilization/$$block.log 2>&1 || failed=1; \
	  grep -v -E $(util_banner) build/utilization/$$block.log; \
	done; \
	exit $$failed
endef

# the band holds on the final databases; on the placed ones only when UTIL_BAND is given
utilization:
	$(call run_utilization,final.odb,$(UTIL_BAND))

utilization-placed:
	$(call run_utilization,5_place.odb,$(or $(UTIL_BAND),off))

utilization-selftest:
	DB=$(or $(call util_given,DB),build/joplin_fsc/final.odb) bash tests/cases/util_selftest.sh

# antenna ratios in process order on each level's streamed layout, which
# sign-off's antenna check, reading the router's view, does not judge at a
# hardened block's edge (scripts/antenna_strict.sh)
.PHONY: antenna-strict antenna-strict-selftest
antenna-strict: build/motion_est/final.gds build/joplin_fsc/final.gds
	@status=0; for block in $(BLOCKS); do \
	  bash scripts/antenna_strict.sh build/$$block/final.gds $$block build/$$block/antenna_strict \
	    > build/$$block/logs/antenna_strict.log 2>&1 || status=1; \
	  sed "s/^/$$block: /" build/$$block/logs/antenna_strict.log; \
	done; exit $$status

# every rule of the kit's two DRC decks, the main deck's recommended rules and
# the extra (maximal) rules included, on each level's streamed layout;
# sign-off's drc check leaves the extra rules out of a release run over
# 10,000 cells (scripts/kit_drc.sh)
.PHONY: kit-drc kit-drc-selftest $(foreach b,$(BLOCKS),kit-drc-$(b))
define kit_drc_rule
kit-drc-$(1): build/$(1)/final.gds
	@mkdir -p build/$(1)/logs
	@status=0; KIT_DRC_KIT_GDS="$$(sort $$(foreach b,$$(BLOCKS),$$($$(b)_gds_files)))" KIT_DRC_BLOCK_GDS="$$($(1)_gds_blocks)" \
	  KIT_DRC_PAD_GDS="$$(filter %/sg13g2_io.gds %/bondpad_70x70.gds,$$($(1)_gds_files))" \
	  bash scripts/kit_drc.sh build/$(1)/final.gds $(1) build/$(1)/kit_drc \
	  > build/$(1)/logs/kit_drc.log 2>&1 || status=1; \
	sed "s/^/$(1): /" build/$(1)/logs/kit_drc.log; exit $$$$status
endef
$(foreach b,$(BLOCKS),$(eval $(call kit_drc_rule,$(b))))
kit-drc: $(foreach b,$(BLOCKS),kit-drc-$(b))

# a fill square 0.30 um from a Metal3 wire must fail M3Fil.c (main deck), two
# fill squares 0.30 um apart across the clips' line M3Fil.b once (extra
# rules), and a Metal3 square too small in two instances of an own cell M3.d
# once; the same square in a stand-in kit cell is listed and not counted
kit-drc-selftest:
	@mkdir -p build/kit_drc_selftest
	$(PYTHON_EXE) tests/cases/kit_drc_fill_space.py build/kit_drc_selftest/fill_space.gds build/kit_drc_selftest/kit.gds
	@if KIT_DRC_KIT_GDS=build/kit_drc_selftest/kit.gds \
	    bash scripts/kit_drc.sh build/kit_drc_selftest/fill_space.gds kit_drc_bad build/kit_drc_selftest/run \
	    > build/kit_drc_selftest/check.log 2>&1; then \
	  cat build/kit_drc_selftest/check.log; echo "the kit DRC check passed fill squares 0.30 um from Metal3 and from each other"; exit 1; \
	else \
	  grep "rule/\|KIT DRC\|not counted" build/kit_drc_selftest/check.log; \
	  grep -q "^rule/M3Fil.c: 1 marker(s).*(main deck)" build/kit_drc_selftest/check.log && \
	  grep -q "^rule/M3Fil.b: 1 marker(s).*(extra rules)" build/kit_drc_selftest/check.log && \
	  grep -q "^rule/M3.d: 1 marker(s).* in kit_drc_bad_VIA_1 (extra rules)" build/kit_drc_selftest/check.log && \
	  grep -q "not counted: M3.d in kit_cell_small (1)" build/kit_drc_selftest/check.log && \
	  grep -q "^KIT DRC FAIL: 3 marker(s)" build/kit_drc_selftest/check.log && \
	  echo "the kit DRC check failed the two fill spaces and the own cell's area, each once, and listed the kit cell's, as it must"; \
	fi

# the kit's wide-line space rules (M1.e, M1.f, Mn.e, Mn.f, TM2.bR) on each
# level's GDS, which the kit's deck reports no marker of in the installed
# KLayout (scripts/wide_space.py)
.PHONY: wide-space wide-space-selftest
wide-space: build/motion_est/final.gds build/joplin_fsc/final.gds
	@status=0; for block in $(BLOCKS); do \
	  KIT_DRC_KIT_GDS="$(sort $(foreach b,$(BLOCKS),$($(b)_gds_files)))" \
	    $(PYTHON_EXE) scripts/wide_space.py build/$$block/final.gds $$block $(GDS_DRC) \
	    > build/$$block/logs/wide_space.log 2>&1 || status=1; \
	  sed "s/^/$$block: /" build/$$block/logs/wide_space.log; \
	done; exit $$status

# 10 um TopMetal2 lines 3 um apart over 100 um must fail TM2.bR, and 0.5 um
# Metal2 lines 0.22 um apart over 5 um M2.e, each once
wide-space-selftest:
	@mkdir -p build/wide_space_selftest
	$(PYTHON_EXE) tests/cases/wide_lines.py build/wide_space_selftest/wide_lines.gds
	@if $(PYTHON_EXE) scripts/wide_space.py build/wide_space_selftest/wide_lines.gds wide_bad $(GDS_DRC) \
	    > build/wide_space_selftest/check.log 2>&1; then \
	  cat build/wide_space_selftest/check.log; echo "the wide-line space check passed lines too close"; exit 1; \
	else \
	  grep "rule/\|counted\|WIDE" build/wide_space_selftest/check.log; \
	  grep -q "^rule/TM2.bR: 3.000 um at (50.00, 11.50)" build/wide_space_selftest/check.log && \
	  grep -q "^rule/M2.e: 0.220 um at (2.50, 400.61)" build/wide_space_selftest/check.log && \
	  grep -q "^WIDE SPACE FAIL: 2 marker(s)" build/wide_space_selftest/check.log && \
	  echo "the wide-line space check failed the two pairs that break the rules, as it must"; \
	fi

# a gate on 100 um of Metal1 with no diode must fail
antenna-strict-selftest:
	@mkdir -p build/antenna_selftest
	$(PYTHON_EXE) tests/cases/antenna_bad_gate.py build/antenna_selftest/bad_gate.gds
	@if bash scripts/antenna_strict.sh build/antenna_selftest/bad_gate.gds antenna_bad build/antenna_selftest \
	    > build/antenna_selftest/check.log 2>&1; then \
	  cat build/antenna_selftest/check.log; echo "the antenna check passed a gate on 100 um of Metal1"; exit 1; \
	else \
	  grep "Ant.b_Metal1\|ANTENNA" build/antenna_selftest/check.log; \
	  grep -q "Ant.b_Metal1: 1 markers" build/antenna_selftest/check.log && \
	  echo "the antenna check failed the unprotected gate, as it must"; \
	fi

# pads against the package's leads, from the chip's floorplan
.PHONY: bonding bonding-selftest pad-list
bonding_pads := build/joplin_fsc/reports/pads.tsv

$(bonding_pads): build/joplin_fsc/2_floorplan.odb scripts/pad_positions.tcl flow/joplin_fsc/setup.tcl
	@mkdir -p build/joplin_fsc/logs
	BUILD_DIR=build/joplin_fsc $(OPENROAD) -no_init -exit scripts/pad_positions.tcl > build/joplin_fsc/logs/pad_positions.log 2>&1 \
	  || { cat build/joplin_fsc/logs/pad_positions.log; exit 1; }

bonding: $(bonding_pads)
	python3 scripts/bonding.py doc/lead_frame.tsv $(bonding_pads)

# two neighbouring east pads swapped in place, so that their wires cross
bonding-selftest: $(bonding_pads)
	@mkdir -p build/bonding_selftest
	python3 tests/cases/bonding_swap.py $(bonding_pads) build/bonding_selftest/pads.tsv
	@if python3 scripts/bonding.py doc/lead_frame.tsv build/bonding_selftest/pads.tsv > build/bonding_selftest/check.log 2>&1; then \
	  echo "the bonding check passed two crossed wires"; exit 1; \
	else \
	  grep "FAIL" build/bonding_selftest/check.log; \
	  grep -q "^FAIL crossing: pad_e02_pnl_data18 (lead 74) crosses pad_e01_pnl_data19 (lead 75)" build/bonding_selftest/check.log && \
	  echo "the bonding check failed the crossed wires, as it must"; \
	fi

# the pad list's generated tables and the bonding diagram
pad-list: $(bonding_pads)
	python3 scripts/pad_list.py doc/lead_frame.tsv $(bonding_pads) doc/pad_list.rst
	$(PYTHON_EXE) scripts/bonding_diagram.py doc/lead_frame.tsv $(bonding_pads) doc/bonding_diagram.png

# the keep-out abstract against the chip's database and against its clip of
# the chip's layout
.PHONY: keepout-check keepout-check-selftest
KEEPOUT_DIR := build/handoff/keepout
keepout_lef := $(KEEPOUT_DIR)/joplin_fsc_keepout.lef
keepout_clip := $(KEEPOUT_DIR)/joplin_fsc_keepout_clip.gds
keepout_picture := $(KEEPOUT_DIR)/joplin_fsc_keepout.png

# run_keepout_check(abstract, log)
define run_keepout_check
	status=0; \
	BLOCK=joplin_fsc BUILD_DIR=build/joplin_fsc KEEPOUT_LEF=$(1) $(OPENROAD) -no_init -exit scripts/keepout_check.tcl > $(2) 2>&1 || status=1; \
	$(PYTHON_EXE) scripts/keepout_clip_check.py --clip $(keepout_clip) --lef $(1) >> $(2) 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|NOTE|Error)|^keepout_" $(2); \
	exit $$status
endef

keepout-check: $(keepout_lef) $(keepout_clip)
	@mkdir -p build/joplin_fsc/logs
	@$(call run_keepout_check,$(keepout_lef),build/joplin_fsc/logs/keepout_check.log)

# an abstract with one monitor pin moved 2 um must fail
keepout-check-selftest: $(keepout_lef) $(keepout_clip)
	@mkdir -p build/keepout_selftest
	$(PYTHON_EXE) tests/cases/keepout_moved_pin.py $(keepout_lef) build/keepout_selftest/moved_pin.lef
	@if ($(call run_keepout_check,build/keepout_selftest/moved_pin.lef,build/keepout_selftest/check.log)) > /dev/null; then \
	  cat build/keepout_selftest/check.log; echo "the keep-out check passed an abstract with a moved pin"; exit 1; \
	else \
	  grep "^FAIL" build/keepout_selftest/check.log; \
	  grep -q "^FAIL pin mon\[0\]" build/keepout_selftest/check.log && \
	  echo "the keep-out check failed the moved pin, as it must"; \
	fi

# share of each level's flops behind a clock gate, against the minimum that
# the specification gives; CLOCK_GATING_STAGE=1_synth reads the synthesized
# netlists, and a missing netlist fails
CLOCK_GATING_STAGE ?= final
.PHONY: clock-gating clock-gating-selftest
clock-gating:
	@status=0; for block in $(BLOCKS); do \
	  mkdir -p build/$$block/logs; \
	  $(PYTHON_EXE) scripts/clock_gating_report.py $$block build/$$block/$(CLOCK_GATING_STAGE).v \
	    > build/$$block/logs/clock_gating.log 2>&1 || status=1; \
	  grep -v "^CLOCK_GATE " build/$$block/logs/clock_gating.log; \
	done; \
	echo "gates and their flops: build/<level>/logs/clock_gating.log"; exit $$status

# four flops on a buffered clock with no gate must fail
clock-gating-selftest:
	@mkdir -p build/clock_gating_selftest
	@if $(PYTHON_EXE) scripts/clock_gating_report.py motion_est tests/cases/clock_gating_no_gate.v \
	    > build/clock_gating_selftest/check.log 2>&1; then \
	  cat build/clock_gating_selftest/check.log; echo "the clock gating report passed a netlist without a gate"; exit 1; \
	else \
	  cat build/clock_gating_selftest/check.log; \
	  grep -q "CLOCK_GATING FAIL motion_est: .* holds no clock gate" build/clock_gating_selftest/check.log && \
	  echo "the clock gating report failed the netlist without a gate, as it must"; \
	fi

# The chip reads the partition's functional views in every mode: written
# again in shift and capture from the same database, they must agree on
# every arc that the chip times in that mode.
.PHONY: view-modes
view-modes: build/motion_est/final.odb $(foreach c,$(CORNERS),build/motion_est/motion_est_$(c).lib build/motion_est/final_$(c).spef)
	bash scripts/view_modes.sh
