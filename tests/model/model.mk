.PHONY: unit-model

# The model's own tests against the AV1 arithmetic and the segment rules.
unit-model:
	python3 -m pytest -q -p no:cacheprovider tests/model
