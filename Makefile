SHELL := /bin/bash
PYTHON ?= python3

-include tools/tools.mk
-include flow/flow.mk

.PHONY: help cases model-selftest model lock bench-signoff early ci signoff

help:
	@echo "make ci         checks that run on every landing"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"
	@echo "make model      Murphi models of the shard pipeline and mover"
	@echo "make cases      regenerate tests/cases from the reference model"

# reference model and bench cases
cases:
	$(PYTHON) model/gen_cases.py

model-selftest:
	$(PYTHON) model/fte_model.py --selftest

# model checking, outside CI
model:
	bash model/murphi/run_models.sh

lock:
	signoff lock
