.PHONY: model

model:
	./run
