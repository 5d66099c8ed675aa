# Full rebuild and sign-off of every level

SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-lane signoff-top signoff-eco signoff-own

# Rebuild from the sources and judge each level, then run the own checks
# A level's sign-off failing does not stop the others, so one run shows
# every open item; the target fails at the end if any part failed.
signoff:
	@failed=0; \
	for part in signoff-lane signoff-top signoff-eco signoff-own; do \
	  $(MAKE) --no-print-directory $$part || { echo "signoff: $$part failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "signoff: $$failed parts failed"; \
	test $$failed -eq 0

# Lane: synthesis, layout, views, sign-off
signoff-lane:
	$(MAKE) --no-print-directory synth-lane lane-final lane-views
	signoff run signoff/prx_fft_lane.toml -j $(SIGNOFF_JOBS)

# Top: synthesis, layout to GDS, repair on sign-off's parasitics, sign-off
signoff-top:
	$(MAKE) --no-print-directory synth-top top-finish TOP_CORES=$(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory top-repair TOP_CORES=$(SIGNOFF_JOBS)
	signoff run signoff/paroquet_rx.toml -j $(SIGNOFF_JOBS)

# ECO revision: patched RTL and vectors, ECO on the routed base, repair, equivalence, sign-off
# A second repair round mends what the first round's own buffers leave
# once routed: on ECO run 10 one of them drove 300.5 fF on sign-off's
# extraction, over the 300 fF limit.
signoff-eco:
	$(MAKE) --no-print-directory eco-rtl eco-vectors eco-design eco-synth eco eco-final eco-repair
	$(MAKE) --no-print-directory eco-repair ECO_REPAIR_ROUND=2
	$(MAKE) --no-print-directory eco-equiv
	signoff run signoff/paroquet_rx_eco.toml -j $(SIGNOFF_JOBS)

# Own checks for what sign-off does not measure
signoff-own:
	$(MAKE) --no-print-directory top-place-def
	$(MAKE) --no-print-directory netcheck check-floorplan trace-compare flow-result-lane flow-result-top
	$(MAKE) --no-print-directory check-floorplan TOP_STAGE=finish
	$(MAKE) --no-print-directory top-reset-reach top-reset-reach-selftest
	$(MAKE) --no-print-directory top-clock-check TOP_STAGE=finish TOP_CLOCK_SIGNOFF=$(BUILD)/signoff/paroquet_rx
