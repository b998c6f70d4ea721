// Entry 68's live bit may differ only while its tail bit is 0 and S4 holds no valid match on it
assert (({original.g_entry[68].live} == {mutant.g_entry[68].live}) || (!{original.g_entry[68].tail} && !({original.s4_valid} && {original.stage4_match}[68])));

// A reset loads wait_on from S4 in every entry, so it may differ in entries that are not valid
assert (!{original.g_entry[*].valid} || ({original.g_entry[*].wait_on} == {mutant.g_entry[*].wait_on}));
