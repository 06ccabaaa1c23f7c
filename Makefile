THREADS ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON_EXE ?= python3
BLOCKS := motion_est joplin_fsc
RTL_LIST_motion_est ?= flow/motion_est/rtl.f
RTL_LIST_joplin_fsc ?= flow/joplin_fsc/rtl.f
CORNERS := slow typ fast

export THREADS FLOW_HOME PDK_ROOT

.PHONY: all ci ci-flow four-state four-state-selftest check-floorplan check-floorplan-selftest FORCE
.PHONY: $(foreach b,$(BLOCKS),$(b).synth $(b).floorplan $(b).scan $(b).pdn $(b).place $(b).global_place $(b).picture clean-$(b))

all: joplin_fsc.place

# A stage runs again only when the sha256 of its inputs changes: the hash file
# is rewritten only then, so make sees a new date only for new content.
# The scratch file is named by the shell's process, so that two makes that
# look at the same stage at once do not trip over each other.
hash = mkdir -p $(dir $(1)) && \
  (echo "$(2)"; cat $(2)) | sha256sum > $(1).new.$$$$ && \
  if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi

# run_stage(block, tool command, stage, log number)
define run_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "$(1): $(3)"
	@start=$$(date +%s); \
	BLOCK=$(1) BUILD_DIR=build/$(1) RTL_LIST=$(RTL_LIST_$(1)) SDC_FILE=$($(1)_sdc) $(2) > build/$(1)/logs/$(4)_$(3).log 2>&1 \
	  || { tail -30 build/$(1)/logs/$(4)_$(3).log; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> build/$(1)/logs/stage_times.txt
endef

define block_rules
$(1)_setup := flow/scripts/kit.tcl flow/$(1)/setup.tcl
$(1)_load := flow/scripts/load.tcl $$($(1)_setup)
$(1)_rtl := $$(shell cat $$(RTL_LIST_$(1)))
$(1)_sdc = $$(or $$(SDC_$(1)),$$(firstword $$(wildcard constraints/$(1).sdc build/$(1)/scratch.sdc)))

build/$(1)/synth.sha: FORCE
	@$$(call hash,$$@,flow/scripts/synth.tcl $$($(1)_setup) $$(RTL_LIST_$(1)) $$($(1)_rtl))

build/$(1)/1_synth.v: build/$(1)/synth.sha
	$$(call run_stage,$(1),$$(YOSYS) -c flow/scripts/synth.tcl,synth,1)

build/$(1)/floorplan.sha: build/$(1)/1_synth.v $$($(1)_views) FORCE
	@$$(call hash,$$@,flow/scripts/floorplan.tcl flow/$(1)/floorplan.tcl $$($(1)_load) build/$(1)/1_synth.v build/$(1)/kit_cells.txt $$($(1)_views))

build/$(1)/2_floorplan.odb: build/$(1)/floorplan.sha
	$$(call run_stage,$(1),$$(OPENROAD) -no_init -exit flow/scripts/floorplan.tcl,floorplan,2)

build/$(1)/scan.sha: build/$(1)/2_floorplan.odb FORCE
	@$$(call hash,$$@,flow/scripts/scan.tcl $$($(1)_load) build/$(1)/2_floorplan.odb)

build/$(1)/3_scan.odb: build/$(1)/scan.sha
	$$(call run_stage,$(1),$$(OPENROAD) -no_init -exit flow/scripts/scan.tcl,scan,3)

build/$(1)/pdn.sha: build/$(1)/3_scan.odb FORCE
	@$$(call hash,$$@,flow/scripts/pdn.tcl flow/$(1)/pdn.tcl $$($(1)_load) build/$(1)/3_scan.odb)

build/$(1)/4_pdn.odb: build/$(1)/pdn.sha
	$$(call run_stage,$(1),$$(OPENROAD) -no_init -exit flow/scripts/pdn.tcl,pdn,4)

build/$(1)/place.sha: build/$(1)/4_pdn.odb $$($(1)_views) $$($(1)_chains) FORCE
	@$$(call hash,$$@,flow/scripts/place.tcl flow/scripts/scan_stitch.tcl $$($(1)_load) build/$(1)/4_pdn.odb $$($(1)_sdc) $$($(1)_views) $$($(1)_chains))

build/$(1)/5_place.odb: build/$(1)/place.sha
	$$(call run_stage,$(1),$$(OPENROAD) -no_init -exit flow/scripts/place.tcl,place,5)

$(1).synth: build/$(1)/1_synth.v
$(1).floorplan: build/$(1)/2_floorplan.odb
$(1).scan: build/$(1)/3_scan.odb
$(1).pdn: build/$(1)/4_pdn.odb
$(1).place: build/$(1)/5_place.odb

build/$(1)/place.png: build/$(1)/5_place.odb flow/scripts/picture.py
	$$(PYTHON_EXE) flow/scripts/picture.py build/$(1)/5_place.def $$@ $$($(1)_lefs) > build/$(1)/logs/picture.log 2>&1

$(1).picture: build/$(1)/place.png

$(1).global_place: build/$(1)/4_pdn.odb
	$$(call run_stage,$(1),STOP_AFTER_GLOBAL_PLACE=1 $$(OPENROAD) -no_init -exit flow/scripts/place.tcl,global_place,5)

clean-$(1):
	rm -rf build/$(1)/*.odb build/$(1)/*.sha build/$(1)/*.v build/$(1)/*.def build/$(1)/logs build/$(1)/reports
endef

KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
motion_est_lefs := $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef \
  $(SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
joplin_fsc_lefs := $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef \
  $(SRAM_LEF)/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef $(KIT_LEF)/sg13g2_io.lef $(KIT_LEF)/bondpad_70x70.lef \
  build/motion_est/motion_est.lef

# the top reads the placed partition through its abstract
motion_est_views :=
joplin_fsc_views := build/motion_est/motion_est.lef $(foreach c,$(CORNERS),build/motion_est/motion_est_$(c).lib)

# the top's chains pass through the partition's
motion_est_chains :=
joplin_fsc_chains := build/motion_est/reports/scan_chains.tsv
build/motion_est/reports/scan_chains.tsv: build/motion_est/5_place.odb

$(foreach b,$(BLOCKS),$(eval $(call block_rules,$(b))))

# partition views, one corner a session
# The top's views come from the routed partition; CI places the top on views
# of the partition's clock tree (ABSTRACT_STAGE=cts) to save its routing.
ABSTRACT_STAGE ?= final
abstract_inputs_final := build/motion_est/final.odb $(foreach c,$(CORNERS),build/motion_est/final_$(c).spef)
abstract_inputs_cts := build/motion_est/6_cts.odb
export ABSTRACT_STAGE

build/motion_est/abstract.sha: $(abstract_inputs_$(ABSTRACT_STAGE)) FORCE
	@$(call hash,$@,flow/scripts/abstract.tcl $(motion_est_load) $(abstract_inputs_$(ABSTRACT_STAGE)) $(motion_est_sdc))

build/motion_est/motion_est.lef build/motion_est/motion_est_slow.lib &: build/motion_est/abstract.sha
	$(call run_stage,motion_est,CORNER=slow $(OPENROAD) -no_init -exit flow/scripts/abstract.tcl,abstract_slow,6)

build/motion_est/motion_est_%.lib: build/motion_est/abstract.sha
	$(call run_stage,motion_est,CORNER=$* $(OPENROAD) -no_init -exit flow/scripts/abstract.tcl,abstract_$*,6)

motion_est.abstract: $(foreach c,$(CORNERS),build/motion_est/motion_est_$(c).lib) build/motion_est/motion_est.lef

# floorplan and scan targets on the placed databases
check-floorplan: build/motion_est/5_place.odb build/joplin_fsc/5_place.odb
	BLOCK=motion_est BUILD_DIR=build/motion_est $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	BLOCK=joplin_fsc BUILD_DIR=build/joplin_fsc $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-selftest: build/joplin_fsc/5_place.odb
	$(OPENROAD) -no_init -exit tests/cases/flip_macro.tcl > build/joplin_fsc/logs/flip_macro.log 2>&1
	@if BLOCK=joplin_fsc BUILD_DIR=build/joplin_fsc CHECK_DB=build/joplin_fsc/broken.odb \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > build/joplin_fsc/logs/check_broken.log 2>&1; then \
	  echo "check_floorplan passed a flipped macro"; exit 1; \
	else \
	  grep "FAIL" build/joplin_fsc/logs/check_broken.log; \
	  grep -q "FAIL macro_orientation" build/joplin_fsc/logs/check_broken.log && \
	  grep -q "FAIL scan_chains" build/joplin_fsc/logs/check_broken.log && \
	  echo "check_floorplan failed the broken database on both faults, as it must"; \
	fi

# the chip through placement, with its partition
ci-flow: build/joplin_fsc/5_place.odb motion_est.abstract
	BLOCK=joplin_fsc BUILD_DIR=build/joplin_fsc $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

FORCE:

include flow/cts.mk
include flow/route.mk
-include flow/scan.mk flow/checks.mk flow/gds.mk
include flow/signoff.mk

# the CI steps, each reported on its own
ci:
	bash scripts/ci.sh

# four-state simulation of the synthesized netlists after reset, and its self-test
four-state: build/joplin_fsc/1_synth.v build/motion_est/1_synth.v
	bash tests/four_state/run.sh

four-state-selftest:
	@mkdir -p build
	@if OUT=build/four_state_bad TOP_NETLIST=tests/cases/four_state_bad_top.v PARTITION_NETLIST=tests/cases/four_state_stub_partition.v \
	    bash tests/four_state/run.sh > build/four_state_bad.log 2>&1; then \
	  echo "four-state check passed a netlist with an unknown pnl_valid"; exit 1; \
	else \
	  grep "FOUR-STATE" build/four_state_bad.log; echo "four-state check failed the broken netlist, as it must"; \
	fi

# bench runs that fail on a known RTL fault, outside sign-off's bench runs and CI
# Each run prints MISS while it fails as expected and FIXED once it passes, and
# the target fails while any miss remains, so that it never reads as a pass.
.PHONY: bench-misses bench-probe
BENCH_MISSES ?=
BENCH_MISSES_DIR := build/bench_misses
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
  2048x64_c2_bm_bist.v 512x64_c2_bm_bist.v core_behavioral_bm_bist.v)
bench_files := $(shell python3 -c "import json; d = json.load(open('designs/joplin_fsc.json')); print(' '.join(d['files'] + d['bench']['files']))")

# $(1) build folder, $(2) files after the bench's own
define build_bench
	@mkdir -p $(1)
	@echo "building the chip bench in $(1)"
	@nice -n 10 verilator --binary --timing -j 3 --top-module joplin_tb --Mdir $(1)/obj -o bench \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" +define+FUNCTIONAL \
	  --output-split 20000 --output-split-cfuncs 1000 \
	  tests/bench/cells.sv $(SRAM_MODELS) $(bench_files) $(2) > $(1)/build.log 2>&1 \
	  || { grep -m 10 "%Error" $(1)/build.log || tail -10 $(1)/build.log; \
	       echo "the bench does not build"; exit 1; }
endef

$(BENCH_MISSES_DIR)/obj/bench: designs/joplin_fsc.json tests/bench/cells.sv $(SRAM_MODELS) $(bench_files)
	$(call build_bench,$(BENCH_MISSES_DIR),)

ifeq ($(strip $(BENCH_MISSES)),)
bench-misses:
	@echo "bench-misses: no known miss is listed, nothing to run"
else
bench-misses: $(BENCH_MISSES_DIR)/obj/bench
	@status=0; for test in $(BENCH_MISSES); do \
	  log=$(BENCH_MISSES_DIR)/$$test.log; \
	  nice -n 10 $(BENCH_MISSES_DIR)/obj/bench +test=$$test > $$log 2>&1; \
	  if grep -q "^BENCH PASS" $$log; then \
	    echo "FIXED $$test: passes"; \
	  elif grep -q "^BENCH FAIL" $$log; then \
	    echo "MISS $$test: $$(grep -m 1 '^BENCH FAIL' $$log)"; status=1; \
	  else \
	    echo "ERROR $$test: no verdict, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
endif

# the hand-off runs with a probe bound into the core
# Sign-off's bench may not look inside the chip, so those runs aim their
# coincidences from the pins alone. This build binds a probe that counts each
# coincidence in the core, and a run fails when one did not happen.
BENCH_PROBE_DIR := build/bench_probe
BENCH_PROBE_RUNS ?= shadow handoff

$(BENCH_PROBE_DIR)/obj/bench: designs/joplin_fsc.json tests/bench/cells.sv tests/bench/handoff_probe.sv $(SRAM_MODELS) $(bench_files)
	$(call build_bench,$(BENCH_PROBE_DIR),tests/bench/handoff_probe.sv)

bench-probe: $(BENCH_PROBE_DIR)/obj/bench
	@status=0; for test in $(BENCH_PROBE_RUNS); do \
	  log=$(BENCH_PROBE_DIR)/$$test.log; \
	  nice -n 10 $(BENCH_PROBE_DIR)/obj/bench +test=$$test > $$log 2>&1; \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "no probe in this build" $$log; then \
	    echo "PASS $$test: $$(grep -c 'coincidence counted in the core' $$log) coincidences counted in the core"; \
	  else \
	    echo "FAIL $$test: $$(grep -m 1 '^BENCH FAIL' $$log || echo no verdict), see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
