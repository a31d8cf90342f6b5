# Murphi models, run outside CI

model:
	$(MAKE) -C model model MODEL_BUILD=$(BUILD)/model
