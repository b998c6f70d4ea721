// Entry 68's live bit may differ only while its tail bit is 0 and S4 holds no valid match on it
assert ((({original.g_entry[68].live} == {mutant.g_entry[68].live}) || (!{original.g_entry[68].tail} && !({original.s4_valid} && {original.stage4_match}[68]))));
