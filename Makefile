# Pterosaur-SGM

.PHONY: all
all: place

include flow/flow.mk
-include mk/*.mk
