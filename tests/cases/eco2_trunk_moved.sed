# Move the first point of a clock root net's route, as a router that shifts a trunk would
/^    - _20911_ /,/;/ s/+ ROUTED \([^(]*\)( \([0-9]*\) /+ ROUTED \1( 1\2 /
