# 150 MHZ LATENCIES
# The func150 runs of the extra benches, read from the coverage logs of a sign-off run
.PHONY: rate150-check bench150-locked
RATE150_RUN ?= build/signoff/mfec

rate150-check:
	python3 tests/rate150/latency_check.py --run $(RATE150_RUN)

# LOCKED BENCH AT 6.666 NS
# The two runs of the top bench that fail at the func150 clock for reasons inside the bench. They
# stay as listed misses, and the target fails while either of them fails.
BENCH150_DIR ?= build/bench150

bench150-locked:
	tests/rate150/bench150_locked.sh $(BENCH150_DIR)
