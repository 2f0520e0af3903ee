include flow/flow.mk
include tests/ci.mk
