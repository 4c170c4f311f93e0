# Bench cover points and sweeps

.PHONY: cover-points cover-points-case bench-cases

# Every bench run, with the hits of each bin of the test plan added up
cover-points:
	scripts/cover_points/cover_points.py

# Run outputs that miss a bin, lack a verdict, hold an unreadable line or leave a bin out, each of
# which must fail with its own message
cover-points-case:
	@mkdir -p build/cover_points
	@status=0; \
	while IFS=$$'\t' read -r folder message; do \
	    case "$$folder" in ""|case) continue ;; esac; \
	    log=build/cover_points/case_$$folder.log; \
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
bench-cases:
	@mkdir -p build/bench_cases
	@status=0; \
	while IFS=$$'\t' read -r patch_name run phase message; do \
	    case "$$patch_name" in ""|patch) continue ;; esac; \
	    copy=build/bench_cases/$${patch_name%.diff}; \
	    rm -rf $$copy; \
	    mkdir -p $$copy; \
	    cp -r rtl tb model design.json $$copy/; \
	    if ! patch -s -d $$copy -p1 < tests/cases/bench/$$patch_name; then \
	        echo "bench cases: $$patch_name does not apply"; status=1; continue; fi; \
	    echo "bench cases: $$patch_name against +test=$$run"; \
	    $$copy/tb/run.sh +test=$$run > $$copy/bench.log 2>&1; \
	    log=$$copy/build/tb/bench/test-$$run.log; \
	    phase_line=$$(grep -n -m 1 -F "$$phase" $$log | cut -d: -f1); \
	    miss_line=$$(grep -n -m 1 "%Error" $$log | cut -d: -f1); \
	    if [ ! -s $$log ] || grep -q "^BENCH PASS" $$log || [ -z "$$miss_line" ]; then \
	        echo "  FAIL, the run passes or gives no verdict"; status=1; \
	    elif [ -z "$$phase_line" ] || [ "$$miss_line" -lt "$$phase_line" ]; then \
	        echo "  FAIL, the first miss comes before '$$phase'"; status=1; \
	    elif ! sed -n "$${miss_line}p" $$log | grep -qF "$$message"; then \
	        echo "  FAIL, the first miss is not '$$message'"; sed -n "$${miss_line}p" $$log; status=1; \
	    else sed -n "$${miss_line}p" $$log | sed 's/^.*Assertion failed in [^:]*: /  caught: /'; fi; \
	done < $(BENCH_CASES); \
	exit $$status
