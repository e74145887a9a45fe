# Model checks of the hub protocol, run by hand and not in CI
model_dir := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: model
model:
	$(model_dir)run.sh
