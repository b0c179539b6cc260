# Test vectors from the bit-exact model

CASES_DIR  := tests/cases
VECTOR_DIR := $(BUILD)/cases
CASE_NAMES := $(basename $(notdir $(wildcard $(CASES_DIR)/*.json)))

.PHONY: vectors vectors-all

# A case folder is rebuilt only when the hash of its case file and the model
# changes, under a lock, because checks that run at once share some cases.
vectors:
	@test -n "$(CASE)" || { echo "vectors: give CASE=<name>, one of: $(CASE_NAMES)"; exit 1; }
	@test -f $(CASES_DIR)/$(CASE).json || { echo "vectors: no case file $(CASES_DIR)/$(CASE).json"; exit 1; }
	@set -e; mkdir -p $(VECTOR_DIR); exec 9> $(VECTOR_DIR)/$(CASE).lock; flock 9; \
	folder=$(VECTOR_DIR)/$(CASE); \
	hash=$$(cat $(CASES_DIR)/$(CASE).json $$(find model -name '*.py' | LC_ALL=C sort) | sha256sum | cut -d' ' -f1); \
	if [ -f $$folder/hash ] && [ "$$(cat $$folder/hash)" = "$$hash" ]; then \
	  echo "vectors: $(CASE) is up to date"; \
	else \
	  rm -f $$folder/hash; \
	  python3 -m model gen $(CASES_DIR)/$(CASE).json -o $$folder; \
	  echo $$hash > $$folder/hash; \
	fi

vectors-all:
	@set -e; for name in $(CASE_NAMES); do $(MAKE) --no-print-directory vectors CASE=$$name; done
