# top-level targets; each area keeps its rules in mk/
BUILD ?= build
PYTHON ?= python3

.PHONY: all ci lint test model implement release clean

all: ci

include $(wildcard mk/*.mk)
