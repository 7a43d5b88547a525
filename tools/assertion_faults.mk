# ------------------------------------------------------------------
# assertion_faults.mk
# Simulator runs of the bench for the assertion checks
# ------------------------------------------------------------------

# Included by the Makefile, whose check-assertions targets fill in
# {files}, {top} and {plusargs} for each run

# Four-state run on one thread, so that four runs go side by side
ASSERTION_RUN = poppy sim -f {files} --top {top} --seed 1 --threads 1 --build-threads 1 {plusargs}

# A failed assertion as Poppy reports it: a line with the source, then
# one with the time and the assertion's scope. Times are in ticks of
# the bench's precision, 1 ps.
ASSERTION_FAILED       = \[ProcAssertFail\][^\n]*\n\s*Time: (?P<time>\d+)\s+Scope: \S*\.(?P<assertion>\w+)\b
ASSERTION_TICKS_PER_US = 1000000
