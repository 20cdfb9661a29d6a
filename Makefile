# Carvel-XBAR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/carvel_xbar.toml
SIGNOFF_JOBS ?= 4

include tools/tools.mk
include flow/flow.mk
include model/murphi/model.mk
include tools/scan.mk
include flow/scan.mk
include tools/equiv.mk

.PHONY: help bench mutants coverage early docs ci signoff tool-versions route-check route-check-fails

help:
	@echo "make bench      sign-off checks lock, design and bench on the RTL"
	@echo "make mutants    the bench against drawn mutants"
	@echo "make place      synthesis, floorplan, power grid and placement at full size"
	@echo "make final      the flow through detailed routing to GDS"
	@echo "make early      sign-off's early checks on the placed design"
	@echo "make equiv      prove the final netlist equal to the RTL"
	@echo "make model      the protocol models (outside CI)"
	@echo "make ci         everything that CI runs"

# Check the RTL and its bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

# Run the bench against mutants
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

# Judge constraints on the placed design
early: $(FLOW_BUILD)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/placed.def -j $(SIGNOFF_JOBS) --out build/signoff/early

# Hold the routed result to the open items
route-check: $(FLOW_BUILD)/routed.odb
	tclsh scripts/check_route.tcl $(FLOW_BUILD)/route.log signoff/pending

# Show that the routed gate fails on a bad log
route-check-fails:
	@if tclsh scripts/check_route.tcl tests/cases/route_bad.log signoff/pending; then \
	  echo "route-check-fails: the gate passed a bad route log"; exit 1; \
	else \
	  echo "route-check-fails: the gate failed the bad route log as it should"; \
	fi

# Check that the documents parse
docs:
	@for file in doc/*.rst model/murphi/README.rst README.rst runs/*.rst tools/README.rst; do \
	  echo "docs: $$file"; \
	  python3 -m docutils --halt=warning --report=warning $$file > /dev/null || exit 1; \
	done

# Print the tool versions
tool-versions:
	@$(tool_versions)

# Run every CI step and count the results
ci:
	bash scripts/ci_steps.sh
