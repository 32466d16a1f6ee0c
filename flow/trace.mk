# per-symbol trace of the RTL against the model, at four and six lanes and with the sky130 ring

TRACE_BUILD ?= build/trace
TRACE_THREADS := 4

.PHONY: trace-check trace-cases

# every case of tests/cases and tests/cases_schedule on each configuration
trace-check:
	python3 scripts/trace_check.py --build $(TRACE_BUILD) --threads $(TRACE_THREADS)

# rewrite tests/cases_schedule from the model
trace-cases:
	python3 tests/gen_schedule_cases.py
