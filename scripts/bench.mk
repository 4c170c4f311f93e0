# Bench cover points and sweeps

.PHONY: cover-points cover-points-case bench-cases

# Every bench run, with the hits of each bin of the test plan added up
cover-points:
	scripts/cover_points/cover_points.py

# Run outputs that miss a bin, lack a verdict, hold an unreadable line or leave a bin out, each of
# which must fail with its own message
cover-points-case:
	@mkdir -p $(BUILD_DIR)/cover_points
	@status=0; \
	while IFS=$$'\t' read -r folder message; do \
	    case "$$folder" in ""|case) continue ;; esac; \
	    log=$(BUILD_DIR)/cover_points/case_$$folder.log; \
	    if scripts/cover_points/cover_points.py --bins tests/cases/cover_points/bins.txt \
	        --logs tests/cases/cover_points/$$folder > $$log 2>&1; then \
	        echo "cover points passed $$folder, which they must not"; status=1; \
	    elif grep -qF "cover points: $$message" $$log; then \
	        echo "cover points failed $$folder, as they must: $$message"; \
	    else echo "cover points failed $$folder for another reason, see $$log"; status=1; fi; \
	done < tests/cases/cover_points/cases.tsv; \
	exit $$status

# Bench runs against patched copies of the model or the bench, each of which must fail in the
# phase named in the table, after that phase's first note
BENCH_CASES ?= tests/cases/bench/runs.tsv
BENCH_CASE_JOBS ?= 3
bench-cases:
	BENCH_CASE_JOBS=$(BENCH_CASE_JOBS) scripts/bench_cases/run $(BENCH_CASES)
