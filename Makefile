# Abeokuta-RSEQ

.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include tools/tools.mk
include flow/common/platform.mk
include flow/common/flow.mk
include $(sort $(wildcard flow/*/level.mk))

# The partition is the default level.
all: place ci-flow picture
synth: rseq_plane-synth
floorplan: rseq_plane-floorplan
place: rseq_plane-place
picture: doc/images/rseq_plane_placed.png
early: rseq_plane-early
ci-flow: rseq_plane-ci-flow
.PHONY: all synth floorplan place picture early ci-flow

# Eight colours keep the committed picture small.
doc/images/rseq_plane_placed.png: build/rseq_plane/place/rseq_plane.png
	convert $< -colors 8 $@
