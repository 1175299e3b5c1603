# The kit's extra rules run single-threaded for over an hour on this die and are left out, as a
# release run leaves them out above 10,000 cells. signoff run ... -D deck_rules=extra runs them.
[decks]
extra_rules = false
