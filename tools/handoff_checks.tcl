# checks that end the load check: the test's registers clocked and its endpoints timed. Its slack
# comes from zero port delays and says nothing of the blocks.
check_run {clocked timed}
