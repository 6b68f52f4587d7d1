# Murphi models of the link protocol and the deferred-ack pipeline

BUILD_DIR ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 4
TIME_LIMIT ?= 300
export BUILD_DIR THREADS TIME_LIMIT

RUN = ./run_model.sh

# Each run takes up to THREADS cores, so runs go one at a time.
.NOTPARALLEL:

.PHONY: all link deferred_ack expected_fail selftest clean

all: link deferred_ack expected_fail

link:
	$(RUN) link link.m pass
	$(RUN) link_window3 link.m pass 's/^  MAX_IN_FLIGHT: 2;/  MAX_IN_FLIGHT: 3;/' 's/^  CORE_RESET: true;/  CORE_RESET: false;/'

deferred_ack:
	$(RUN) deferred_ack deferred_ack.m pass

# A variant passes only by tripping the named assertion.
expected_fail:
	$(RUN) link_no_restart link.m 'far end skipped a flit of the queue' 's/^  RESTART_RULE: true;/  RESTART_RULE: false;/'
	$(RUN) link_restart_before_drain link.m 'far end skipped a flit of the queue' 's/^  RESTART_AFTER_DRAIN: true;/  RESTART_AFTER_DRAIN: false;/'
	$(RUN) link_release_during_read link.m 'slot freed while it is being read' 's/^  RELEASE_AFTER_READ: true;/  RELEASE_AFTER_READ: false;/'
	$(RUN) deferred_ack_no_forward deferred_ack.m 'owed acks lost by the sweep' 's/^  FORWARD_COMPARE: true;/  FORWARD_COMPARE: false;/'
	$(RUN) deferred_ack_events_only deferred_ack.m 'owed acks lost by the sweep' 's/^  FORWARD_SWEEP: true;/  FORWARD_SWEEP: false;/'

# The runner must report failure for a model that does not build, a run that
# times out, a variant that finds nothing, a failure of the wrong kind, and a
# switch that matches nothing.
selftest:
	$(RUN) selftest_syntax link.m pass 's/^  in_flight: flight_t;/  in_flight flight_t;/' | grep 'FAIL .*could not translate'
	TIME_LIMIT=1 $(RUN) selftest_timeout link.m pass | grep 'FAIL .*did not finish'
	$(RUN) selftest_no_error link.m 'slot freed while it is being read' 's/^  CORE_RESET: true;/  CORE_RESET: false;/' | grep 'FAIL .*none was found'
	$(RUN) selftest_wrong_reason link.m 'owed acks lost by the sweep' 's/^  RELEASE_AFTER_READ: true;/  RELEASE_AFTER_READ: false;/' | grep 'FAIL .*another reason'
	$(RUN) selftest_switch link.m pass 's/^  NO_SUCH_SWITCH: true;/  NO_SUCH_SWITCH: false;/' | grep 'FAIL .*matched nothing'
	@echo "PASS selftest: the runner failed on every bad input"

clean:
	rm -rf $(BUILD_DIR)
