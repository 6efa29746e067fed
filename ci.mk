# The project's tests and the checks of continuous integration
SIGNOFF_JOBS ?= 4
EARLY_JOBS ?= 8
CI_OUT = build/ci

.PHONY: ci ci-checks ci-layout ci-partition-proofs ci-top ci-top-proofs ci-top-checks \
    ci-function-kva_attn ci-function-kva_engine test units bench function early check-slack check-slack-cases

# the README's test command
test: ci

# The function runs at the two levels and the checks that need no layout go side by side with the
# flow. Once the partition is routed and its views written, its proofs and the sign-off's early
# checks of it run beside the top's layout; once the top is routed, its checks run in two queues.
# The queues take the layout targets as made (make -o), so that no two of them run a stage of the
# same level at once.
CI_MADE = -o kva_attn-finish -o kva_attn-abstract -o kva_engine-synth -o kva_engine-finish
ci:
	$(MAKE) -j 4 --output-sync=target ci-function-kva_attn ci-function-kva_engine ci-checks ci-layout \
	    TOP_EQUIVALENCE_WALL_S=300 EARLY_JOBS=4
	@echo "ci: every check passed or is listed in signoff/pending"

ci-checks:
	$(MAKE) -j 1 tools-present units check-four-state check-four-state-cases bench-cases bench-tokens check-abstract-cases \
	    check-slack-cases check-floorplan-cases check-targets-cases mode-power-cases worst-paths-cases review

ci-layout:
	$(MAKE) kva_attn-abstract
	$(MAKE) -j 2 --output-sync=target ci-partition-proofs ci-top

ci-partition-proofs:
	$(MAKE) $(CI_MADE) check-equivalence-kva_attn check-equivalence-cases early-kva_attn

ci-top:
	$(MAKE) kva_engine-finish
	$(MAKE) -j 2 --output-sync=target ci-top-proofs ci-top-checks

ci-top-proofs:
	$(MAKE) $(CI_MADE) check-equivalence-kva_engine

ci-top-checks:
	$(MAKE) $(CI_MADE) check-slack check-floorplan check-targets-routed gate-scan gate-scan-cases gate-bist \
	    early-kva_engine

ci-function-kva_attn:
	signoff run signoff/kva_attn.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/kva_attn-function

ci-function-kva_engine:
	signoff run signoff/kva_engine.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/kva_engine-function

# unit benches of the arithmetic, the infrastructure and the partition
units:
	python3 tests/unit/run_units.py
	sh tests/unit/infra/run.sh
	sh tests/unit/attn/run.sh

# no control output unknown after reset, in a four-state simulation, and the check seen to fail
.PHONY: check-four-state check-four-state-cases
check-four-state:
	bash tools/four_state.sh

check-four-state-cases:
	bash tools/four_state.sh --self-test

# the same on the routed netlists of both levels
.PHONY: check-four-state-gate check-four-state-gate-cases
check-four-state-gate: kva_engine-finish
	bash tools/four_state.sh --gate

check-four-state-gate-cases: kva_engine-finish
	bash tools/four_state.sh --gate --self-test

# the review benches of the top's memory clock gates, and their planted faults
.PHONY: review
review:
	REVIEW_OUT=$(CI_OUT)/review sh tests/unit/review/run.sh
	REVIEW_OUT=$(CI_OUT)/review-cases sh tests/unit/review/run.sh --self-test

# the top-level bench alone, outside the sign-off
bench:
	bash tests/run_bench.sh

# the bench failing on bad case files and on a reset released an edge early
.PHONY: bench-cases
bench-cases:
	BENCH_OUT=$(CI_OUT)/bench bash tests/run_bench.sh --self-test

# the runs of the slot and page-table cases at B = 3 and 4, each on cases written for it
.PHONY: bench-tokens
bench-tokens:
	BENCH_OUT=$(CI_OUT)/bench bash tests/run_bench.sh --tokens 3 coefficient_slots value_slots cut_pages
	BENCH_OUT=$(CI_OUT)/bench bash tests/run_bench.sh --tokens 4 coefficient_slots value_slots cut_pages

# lock, design description, bench, mutants and coverage at both levels
function: ci-function-kva_attn ci-function-kva_engine

# constraints and taps of each placed level
.PHONY: early-kva_attn early-kva_engine
early: early-kva_attn early-kva_engine

early-kva_attn:
	signoff run signoff/kva_attn.toml -j $(EARLY_JOBS) --early build/kva_attn/place.def --out $(CI_OUT)/kva_attn-early

early-kva_engine:
	signoff run signoff/kva_engine.toml -j $(EARLY_JOBS) --early build/kva_engine/place.def --out $(CI_OUT)/kva_engine-early

# placed and routed slack, and router violations, against signoff/pending
check-slack:
	python3 scripts/check_slack.py kva_attn place build/kva_attn/reports/place.figures
	python3 scripts/check_slack.py kva_engine place build/kva_engine/reports/place.figures
	python3 scripts/check_slack.py kva_attn grt build/kva_attn/reports/grt.figures
	python3 scripts/check_slack.py kva_engine grt build/kva_engine/reports/grt.figures
	python3 scripts/check_slack.py kva_attn route build/kva_attn/reports/route.figures
	python3 scripts/check_slack.py kva_engine route build/kva_engine/reports/route.figures

# The slack check must fail on a negative slack and on a missing figure.
check-slack-cases:
	mkdir -p build/tests
	! python3 scripts/check_slack.py kva_attn place tests/cases/flow/negative.figures > build/tests/slack_bad.txt
	grep -q "^FAIL kva_attn-place-setup:" build/tests/slack_bad.txt
	grep -q "^FAIL kva_attn-place-hold: no figure" build/tests/slack_bad.txt
	! python3 scripts/check_slack.py kva_attn route tests/cases/flow/routed_bad.figures > build/tests/slack_bad_route.txt
	grep -q "^FAIL kva_attn-route-hold:" build/tests/slack_bad_route.txt
	grep -q "^FAIL kva_attn-route-drc: 12" build/tests/slack_bad_route.txt
	! python3 scripts/check_slack.py kva_engine grt tests/cases/flow/grt_bad.figures --pending /dev/null > build/tests/slack_bad_grt.txt
	grep -q "^FAIL kva_engine-grt-overflow: 45 tracks" build/tests/slack_bad_grt.txt
	@echo "slack check: failed on its bad input"

# The last netlist of each level proved equal to its RTL, and the proof seen to fail on a changed
# gate. A proof that ends with no answer fails unless signoff/pending lists it, and is then an
# open miss. The release gives the top's proof 1,800 s and CI 300 s.
TOP_EQUIVALENCE_WALL_S ?= 1800
.PHONY: check-equivalence check-equivalence-kva_attn check-equivalence-kva_engine check-equivalence-cases
check-equivalence: check-equivalence-kva_attn check-equivalence-kva_engine

check-equivalence-kva_attn: kva_attn-finish
	bash tools/equivalence.sh kva_attn

check-equivalence-kva_engine: kva_engine-finish
	EQUIVALENCE_WALL_S=$(TOP_EQUIVALENCE_WALL_S) bash tools/equivalence.sh --pending signoff/pending kva_engine

check-equivalence-cases: kva_attn-finish
	bash tools/equivalence.sh --self-test kva_attn
	mkdir -p build/tests
	! EQUIVALENCE_WALL_S=10 bash tools/equivalence.sh --pending /dev/null --out build/kva_attn/equivalence-undecided \
	    kva_attn > build/tests/equivalence_undecided.txt
	grep -q "^equivalence kva_attn: FAIL" build/tests/equivalence_undecided.txt
	! grep -q "^OPEN" build/tests/equivalence_undecided.txt
	EQUIVALENCE_WALL_S=10 bash tools/equivalence.sh --pending tests/cases/equivalence/pending \
	    --out build/kva_attn/equivalence-undecided kva_attn > build/tests/equivalence_listed.txt
	grep -q "^OPEN kva_attn-equivalence: no answer" build/tests/equivalence_listed.txt
	@echo "equivalence: an undecided proof failed unless listed"

# scan shift through every chain and memory BIST on the routed netlists, and their failing cases
.PHONY: gate-scan gate-scan-cases gate-bist gate-bist-cases
gate-scan: kva_engine-finish
	bash tools/gate_sim.sh scan

gate-scan-cases: kva_engine-finish
	bash tools/gate_sim.sh scan-cases

gate-bist: kva_engine-finish
	bash tools/gate_sim.sh bist

gate-bist-cases: kva_engine-finish
	bash tools/gate_sim.sh bist-cases
