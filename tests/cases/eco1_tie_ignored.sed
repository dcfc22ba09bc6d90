# Drop the tie term, so that a tie takes path 0 as in release 1.3
s/ | credit_tie;/;/
