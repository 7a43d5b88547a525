# ------------------------------------------------------------------
# power_events.mk
# Simulator runs of the power-event bench
# ------------------------------------------------------------------

# Included by the Makefile, whose power-events targets fill in {files},
# {top} and {plusargs} for each run

# Four-state run on one thread, so that four runs go side by side. An
# error or a failed assertion ends the run with exit code 1. Both RTLs
# run with the same seed.
EVENTS_RUN = poppy sim -f {files} --top {top} --seed $(EVENTS_SEED) --threads 1 --build-threads 1 {plusargs}
