# frozen test-block starts

.PHONY: frozen
frozen:
	tests/cases/memctl/check_frozen.sh small
	if [ -f tests/cases/memctl/frozen.sha256 ]; then tests/cases/memctl/check_frozen.sh full; \
	else echo "frozen: the full-size memctl start is not frozen yet"; fi
	tests/cases/memctl/check_frozen.sh ecc
	if [ -f tests/cases/memctl-rmw/frozen.sha256 ]; then tests/cases/memctl/check_frozen.sh rmw; \
	else echo "frozen: the read-modify-write drop's start is not frozen yet"; fi

TEST_TARGETS += frozen
