s/ & link\[l\]\.hold_mark\.place != PLACE_TOP & / \& /
/^  -- End a hold that the row passes$/,/^$/d
