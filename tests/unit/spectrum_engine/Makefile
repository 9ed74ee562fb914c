# Spectrum engine unit test

.PHONY: test

test:
	./run_tests.sh
