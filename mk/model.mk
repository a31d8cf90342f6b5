# Murphi models of the scheduler's ordering, run outside CI

model:
	$(MAKE) -C $(ROOT)/model model MODEL_BUILD=$(BUILD)/model
