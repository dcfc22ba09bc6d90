# Let a tie override the last path of a flow in flight
s/= in_flight ? header_path : credit_choice;/= (in_flight \& (credit_path1 != credit_path0)) ? header_path : credit_choice;/
