// Port monitor binding
bind blr blr_identity_monitor u_identity_monitor (.*);
