# Bad input of the replay_take proof and the bench's replay_tail test: a SEQ write no longer ends a replay in progress, so the replay reads on to the new next number
s/assign replay_stop = (replay_cancel \&\& replaying) || (sequence_write \&\& (replaying || replay_start));/assign replay_stop = replay_cancel \&\& replaying;/
