# Flow targets

BLOCK ?= image_pipeline
FLOW_ARGS ?=
PYTHON ?= python3
SIGNOFF_ONLY ?= timing,layout,crossings,structure,drc
SIGNOFF_CORES ?= 4
FINISH_CORES ?= 4
CLOSE_CORES ?= 8
NOISE_SEEDS ?= 1 2
SEED_RUNS = $(foreach seed,$(NOISE_SEEDS),base-seed$(seed))
NOISE_RUNS ?= base-eco0
FLOW_DRIVER = $(PYTHON) flow/driver.py --block $(BLOCK) $(FLOW_ARGS)

.PHONY: baseline flow-common tool-flow flow-status baseline-signoff
.PHONY: tool-finish noise noise-seeds tool-signoff noise-signoff base-checks tool-close-full compare full
.PHONY: full-parallel full-base full-tool-closed full-tool-finish full-noise replay-source

# stock flow with the stock stitch, to the final report and GDS
baseline:
	$(FLOW_DRIVER) --branch base

# the baseline through detailed placement, where the tool branch starts
flow-common:
	$(FLOW_DRIVER) --branch base --until place

# the project's stitch on the baseline's placed database, then the same flow
tool-flow:
	$(FLOW_DRIVER) --branch tool

# stages that a run would redo
flow-status:
	$(FLOW_DRIVER) --branch base --status

# sign-off of the baseline, in its own folder
baseline-signoff:
	signoff run signoff/$(BLOCK).toml --only $(SIGNOFF_ONLY) -j $(SIGNOFF_CORES) --out build/$(BLOCK)/signoff/base

# closed tool branch to the final report and GDS, as variant tool-final
tool-finish:
	$(PYTHON) flow/finish.py --block $(BLOCK) --branch tool --variant final --cores $(FINISH_CORES)

# the baseline through the ECO step with an empty edit list, on the nets of the tool's close
noise:
	$(PYTHON) flow/noise.py --block $(BLOCK) --runs eco --cores $(FINISH_CORES)

# By hand only: detailed-route reruns with other OR_SEED values, and their
# sign-off. The installed router has routed the baseline bit for bit alike
# with every seed tried, so make full leaves them out.
noise-seeds:
	$(PYTHON) flow/noise.py --block $(BLOCK) --runs seeds --seeds "$(NOISE_SEEDS)" --cores $(FINISH_CORES)
	-$(MAKE) noise-signoff NOISE_RUNS="$(SEED_RUNS)"

# sign-off of the finished tool branch, in its own folder
tool-signoff:
	signoff run signoff/$(BLOCK)_tool.toml --only $(SIGNOFF_ONLY),equiv -j $(SIGNOFF_CORES) -D branch=tool-final \
	  --out build/$(BLOCK)/signoff/tool-final

# sign-off of each noise run in its own folder, since a run empties its folder first
noise-signoff:
	@status=0; for run in $(NOISE_RUNS); do \
	  signoff run signoff/$(BLOCK).toml --only $(SIGNOFF_ONLY) -j $(SIGNOFF_CORES) -D branch=$$run \
	    --out build/$(BLOCK)/signoff/$$run || status=1; \
	done; exit $$status

# scan checks of the baseline, whose count the hold-cell bar divides
base-checks:
	$(PYTHON) flow/post_route.py --block $(BLOCK) --branch base --steps checks --cores $(FINISH_CORES)

# close of the routed tool branch, then the scan checks
tool-close-full:
	$(PYTHON) flow/post_route.py --block $(BLOCK) --branch tool --cores $(FINISH_CORES)

# bars of the finished tool result against the baseline and the noise runs
compare:
	$(PYTHON) flow/compare.py --block $(BLOCK) --noise-runs "$(NOISE_RUNS)"

# everything at full size. After the baseline's place stage, the rest of the
# baseline and the tool's branch run side by side; the empty-edit ECO waits for both, and runs
# beside the tool branch's finish. Sign-off verdicts and the baseline's trace
# do not stop the run, because the baseline misses setup by design and its
# stock chains leave the synchronizers out; compare judges the figures. The
# noise is that of the empty-edit ECO alone (see noise-seeds). A netlist
# drop's tool branch waits for replay-source, which runs beside its baseline.
full:
	$(MAKE) flow-common
	$(MAKE) -j4 full-parallel
	$(MAKE) compare

full-parallel: full-base full-tool-finish full-noise

full-base:
	$(MAKE) baseline
	-$(MAKE) baseline-signoff
	-$(MAKE) base-checks

full-tool-closed: replay-source
	$(MAKE) tool-flow
	$(MAKE) tool-close-full FINISH_CORES=$(CLOSE_CORES)

full-tool-finish: full-tool-closed
	$(MAKE) tool-finish
	-$(MAKE) tool-signoff

full-noise: full-base full-tool-closed
	$(MAKE) noise
	-$(MAKE) noise-signoff

# A netlist drop replays the SCANDEF of another configuration's close. No
# SCANDEF of a result is committed, so that configuration's tool branch is
# closed first when build/ lacks it; its baseline runs only through the
# place stage, where its tool branch starts.
replay-source:
	@source="$$($(FLOW_DRIVER) --replay-source)" || exit 1; \
	set -- $$source; \
	if [ $$# -eq 0 ]; then exit 0; fi; \
	if [ -f "$$2" ]; then echo "[flow] $(BLOCK) replays $$2"; exit 0; fi; \
	echo "[flow] $(BLOCK) replays $$2, which is missing, so the tool branch of $$1 is closed first"; \
	$(MAKE) full-tool-closed BLOCK=$$1
