bind hdr_aon reset_order_check u_reset_order_check (.*);
