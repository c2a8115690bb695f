# miskolc-scan

PYTHON ?= python3
CORES ?= 4
export PATH := $(CURDIR)/bin:$(PATH)
export PYTHONPATH := $(CURDIR)/src:$(CURDIR)

include mk/flow.mk
include mk/freeze.mk
include mk/entropy_coder.mk

.PHONY: test unit e2e e2e-flow e2e-close e2e-branch e2e-replay faults tool-e2e tool-close eco-clock image-smoke
.PHONY: e2e-tool-flow e2e-base-cts

# CI entry: unit tests and both blocks' benches beside the reduced block's
# flow, then its close beside the planted faults, then the ECO's clock test
# beside the replay of the close
test:
	$(MAKE) -j3 unit e2e-flow entropy-smoke image-smoke CORES=8
	$(MAKE) -j3 e2e-close faults e2e-branch CORES=8
	$(MAKE) -j2 eco-clock e2e-replay

unit: freeze-check
	$(PYTHON) -m pytest -v tests/unit tests/spec tests/checks

e2e:
	$(MAKE) tool-e2e BLOCK=image_pipeline_lite

# bench runs of the image pipeline's three design files in Verilator and Icarus
image-smoke:
	blocks/image_pipeline/tb/run.sh

# The tool branch starts from the baseline's place stage, and the baseline's
# tree stage runs beside it for the comparison of the two trees. The faults
# read only the routed tool branch, so they run beside its close.
e2e-flow:
	$(PYTHON) flow/driver.py --block image_pipeline_lite --branch base --until place --cores $(CORES)
	$(MAKE) -j2 e2e-tool-flow e2e-base-cts

e2e-tool-flow:
	$(PYTHON) flow/driver.py --block image_pipeline_lite --branch tool --cores $(CORES)

e2e-base-cts:
	$(PYTHON) flow/driver.py --block image_pipeline_lite --branch base --until cts --cores $(CORES)

# both branches of the reduced block after the stitch and after the tree
e2e-branch:
	$(PYTHON) -m pytest -v tests/flow/test_branch_point_lite.py
	$(PYTHON) flow/stage_timing.py --block image_pipeline_lite --stages place,cts --cores 2

e2e-close:
	$(MAKE) tool-close BLOCK=image_pipeline_lite

# tool branch: stock flow around the project's stitch, then close and the scan checks
tool-e2e:
	$(PYTHON) flow/driver.py --block $(BLOCK) --branch tool --cores $(CORES)
	$(MAKE) tool-close

tool-close:
	$(PYTHON) flow/post_route.py --block $(BLOCK) --branch tool --cores $(CORES)
	signoff run signoff/$(BLOCK).toml --only sdc,constrained,exceptions -D branch=tool --out build/$(BLOCK)/signoff/tool_constraints

# the reduced block's close SCANDEF replayed onto its own placed baseline
e2e-replay:
	$(PYTHON) -m pytest -v tests/flow/test_replay_lite.py

# ECO tests: a new cell on a clock wire and a net retried after DRT-1231, on
# the routed reduced block, and the nets that a retry takes, on a small macro
# block
eco-clock:
	$(PYTHON) -m pytest -v -s tests/eco

faults:
	$(PYTHON) tests/faults/plant.py --catch tests/faults/catch.yaml --jobs 3 --skip-control
