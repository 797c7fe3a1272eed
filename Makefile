# Intrados-TBS build
# Tool-specific rules live in tools/*.mk; project rules in mk/*.mk.

REVS := base final
BUILD := build
THREADS ?= 8

.PHONY: all help
all: help

help:
	@echo "make sim-base sim-final     testbench on RTL"
	@echo "make model                  protocol models (outside CI)"
	@echo "make synth-base synth-final synthesis"
	@echo "make place-base place-final layout through detailed placement"
	@echo "make ci                     what CI runs"
	@echo "make signoff                full rebuild and sign-off of both revisions"

-include tools/*.mk
-include mk/*.mk
