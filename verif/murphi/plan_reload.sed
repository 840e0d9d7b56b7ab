# ============================================================================
# plan_reload.sed
# Turns bank_swap.m into the first plan's reload
# ============================================================================

# Commands cleared by reset_ctl and reloaded from the echo
/^  ctl_phase := CTL_RESET;$/a\  undefine want_select;\n  undefine want_good;
/^rule "reload status from sample domain"$/,/^end;$/{
  /^  & !swap_pending() & !mark_pending()$/d
  s/^  active := echo_select_ctl;$/  want_select := echo_select_ctl;\n  want_good := echo_good_ctl;\n  active := echo_select_ctl;/
}
s/^  want_select_sample != want_select$/  ctl_phase = CTL_RUN \& want_select_sample != want_select/
s/^  want_good_sample != want_good$/  ctl_phase = CTL_RUN \& want_good_sample != want_good/
s/^  contents\[want_good\] = INTACT;$/  ctl_phase != CTL_RUN | contents[want_good] = INTACT;/
s/^  !swap_pending() & swap_state = SWAP_IDLE;$/  ctl_phase = CTL_RUN \& !swap_pending() \& swap_state = SWAP_IDLE;/
