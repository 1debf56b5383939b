# ===========================================================================
# model.mk : reference model cases and tests
# ===========================================================================

PYTHON ?= python3

.PHONY: cases model-test bank-load

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

bank-load:
	$(PYTHON) model/bank_load.py
