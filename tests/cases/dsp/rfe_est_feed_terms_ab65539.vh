// ============================================================================
// rfe_est_feed_terms_ab65539.vh : swap terms of the ab65539 feed, for proof
// ============================================================================

   // Swap terms
   // Each term is 0 while its restart flag is clear, because restart_limit
   // and the due_* registers of the RTL hold no defined value before the
   // first restart. Kept, or opt_clean removes them before they are exposed.
   (* keep *) wire [28:0] term_restart_limit = restart_valid ? restart_index + 29'd17 : 29'd0;
   (* keep *) wire        term_after_restart = due_restart_valid & ~since_restart[28];
   (* keep *) wire        term_at_restart    = due_restart_valid & (boundary == due_restart_index);
   (* keep *) wire        term_index_match   = due_restart_valid & (due_published_index == boundary[12:5]);
