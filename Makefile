# clearwater-rp top-level make file

BUILD ?= build
VARIANTS := A B

# $(call content,name,files) names a stamp that is rewritten only when the
# content of the files changes, so that a stage depending on it reruns on new
# content and never on the dates of a fresh checkout (mk/stamps.mk)
STAMP_DIR := $(BUILD)/stamps
content = $(eval STAMP_FILES_$(1) := $(2))$(STAMP_DIR)/$(1).stamp

.PHONY: all help
all: help

help:
	@echo "make test        model tests, lint, short testbench cases, synth and pack (the CI set)"
	@echo "make model       protocol models (rumur)"
	@echo "make fullsize    place and route both variants at full size"

include $(wildcard mk/*.mk)
