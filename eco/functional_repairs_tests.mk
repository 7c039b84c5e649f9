# Tests of release 2.2's repairs, on a copy of release 2.1's bench patched by eco/functional_repairs_bench.patch

.PHONY: compact-eco2-repairs compact-eco2-repairs-run compact-eco2-repairs-miss compact-eco2-repairs-miss-run

compact-eco2-repairs compact-eco2-repairs-run compact-eco2-repairs-miss compact-eco2-repairs-miss-run:
	@echo "FAIL $@: no test written yet"; exit 1
