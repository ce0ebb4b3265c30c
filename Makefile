# ----------------------------------------------------------------------------
# Makefile : tests, models, flow stages and sign-off of every level
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := xbar_quad xbar_hub xbar_top

include flow/flow.mk

.PHONY: help test model bench early ci signoff

help:
	@echo "make test      grant-trace comparison of every bench run against the reference model"
	@echo "make model     Murphi models and the rate run (outside CI)"
	@echo "make bench     signoff: lock, design and bench at every level"
	@echo "make early     signoff --early on every level"
	@echo "make quad-place, hub-place, ...   flow stages (see flow/flow.mk)"
	@echo "make ci        what CI runs"
	@echo "make signoff   every level from a clean checkout to GDS and sign-off"

# ----------------------------------------------------------------------------
# Own tests
# ----------------------------------------------------------------------------

test:
	bash tests/trace/run_trace.sh build/trace

model:
	bash model/run_models.sh build/models

# ----------------------------------------------------------------------------
# Sign-off groups, each run in its own folder
# ----------------------------------------------------------------------------

bench:
	@for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done
