# RESET RACE CHECK
# A simulation of the command port, the rewrite packet logic, the packet count and the APB bridge in which every
# flop takes a reset or crossing that changed less than 700 ps before an edge either before or after that edge.
RACE_BUILD := build/reset_race

.PHONY: test-reset-race

test-reset-race:
	python3 tests/reset_race/race_model.py
