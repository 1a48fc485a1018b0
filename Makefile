# ============================================================================
# Makefile
# Holbrook-MCDI build from RTL to the placed design
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

.DEFAULT_GOAL := flow

include tools/tools.mk
include flow/flow.mk

.PHONY: ci
ci: ci-flow equiv check-floorplan check-floorplan-test
