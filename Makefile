SHELL := /bin/bash
.DEFAULT_GOAL := ci

export TMPDIR := /tmp

include $(sort $(wildcard mk/*.mk))

.PHONY: ci
ci:
	bash scripts/ci_checks.sh
