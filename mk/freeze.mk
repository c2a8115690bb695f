# Baseline freeze

PYTHON ?= python3
FREEZE_BLOCK ?= image_pipeline
FREEZE_BLOCKS ?= image_pipeline entropy_coder
# configurations with a baseline of their own, as BLOCK:CONFIGURATION
FREEZE_CONFIGURATIONS ?= image_pipeline:image_pipeline_drop

.PHONY: freeze-write freeze-check

# manifest of the baseline's sources and settings, written once at freeze
freeze-write:
	$(PYTHON) flow/freeze.py write --block $(FREEZE_BLOCK)

# fails on any changed, missing, new or dropped file of any frozen block or configuration
freeze-check:
	@status=0; for block in $(FREEZE_BLOCKS); do \
	  $(PYTHON) flow/freeze.py check --block $$block || status=1; \
	done; \
	for entry in $(FREEZE_CONFIGURATIONS); do \
	  $(PYTHON) flow/freeze.py check --block $${entry%%:*} --configuration $${entry#*:} || status=1; \
	done; exit $$status
