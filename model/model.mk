.PHONY: model model-checks

model:
	$(MAKE) -C model/murphi model

model-checks:
	$(MAKE) -C model/murphi model-checks
