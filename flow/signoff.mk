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
