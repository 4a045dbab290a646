BCH_BUILD := build/bch
PYTHON ?= python3

.PHONY: test-model test-model-fault bch-cases

test-model:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py --check

bch-cases:
	$(PYTHON) model/gen_cases.py

# Plants a wrong length test in a copy of the Berlekamp-Massey model; the unit checks must fail.
test-model-fault:
	rm -rf $(BCH_BUILD)/model-fault
	mkdir -p $(BCH_BUILD)/model-fault
	cp model/*.py $(BCH_BUILD)/model-fault/
	sed -i 's/if delta != 0 and length <= r:/if delta != 0 and length < r:/' $(BCH_BUILD)/model-fault/bch.py
	! grep -q 'length <= r' $(BCH_BUILD)/model-fault/bch.py
	if PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider $(BCH_BUILD)/model-fault > $(BCH_BUILD)/model-fault/pytest.log 2>&1; then \
	  echo "FAIL: planted model fault not detected"; exit 1; \
	else \
	  grep -E "failed" $(BCH_BUILD)/model-fault/pytest.log | tail -1; echo "PASS: planted model fault detected"; \
	fi
