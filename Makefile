LANES ?= 2
BUILD := build
THREADS ?= 8

.PHONY: all
all:

include $(sort $(wildcard tools/*.mk))
