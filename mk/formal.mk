# PROTOCOL MODELS
# Murphi models of the register protocol, checked with rumur (outside CI).

.PHONY: model
model:
	formal/run_models.sh $(BUILD)/formal
