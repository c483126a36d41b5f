# SLACK BY PATH CLASS
# Every endpoint of a sign-off run's timing, at its worst mode and corner, sorted into the path
# classes of the specification (Speed grade). SLACK_RUN may name another run's folder.
.PHONY: slack-classes slack-classes-negative

SLACK_RUN ?= $(SIGNOFF_DIR)
SLACK_DIR = $(CHECK_DIR)/slack-classes

slack-classes:
	mkdir -p $(SLACK_DIR)
	python3 scripts/slack_classes.py $(SLACK_RUN) --run-name "$(SIGNOFF_RUN)" > $(SLACK_DIR)/report.txt
	cat $(SLACK_DIR)/report.txt

# A table with a slack line of an unknown check, and a run without timing, must each stop the sort.
slack-classes-negative:
	rm -rf $(SLACK_DIR)/negative
	mkdir -p $(SLACK_DIR)/negative/run/timing/func/slow $(SLACK_DIR)/negative/empty
	table=$$(ls $(SLACK_RUN)/timing/func/*/sta.tsv | head -1); test -n "$$table"; \
	  awk -F'\t' -v OFS='\t' '!done && $$1 == "slack" && $$3 == "setup" { $$3 = "skew"; done = 1 } { print }' $$table \
	  > $(SLACK_DIR)/negative/run/timing/func/slow/sta.tsv
	status=0; python3 scripts/slack_classes.py $(SLACK_DIR)/negative/run > /dev/null 2> $(SLACK_DIR)/negative/unknown.txt \
	  || status=$$?; test $$status -eq 2
	grep -q 'unread slack line: slack	max	skew' $(SLACK_DIR)/negative/unknown.txt
	status=0; python3 scripts/slack_classes.py $(SLACK_DIR)/negative/empty > /dev/null 2> $(SLACK_DIR)/negative/empty.txt \
	  || status=$$?; test $$status -eq 2
	grep -q 'has no timing/MODE/CORNER/sta.tsv' $(SLACK_DIR)/negative/empty.txt
	@echo "the slack sort stopped on an unknown check and on a run without timing, as expected"
