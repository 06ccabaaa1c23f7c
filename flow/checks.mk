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
