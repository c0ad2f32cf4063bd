.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
