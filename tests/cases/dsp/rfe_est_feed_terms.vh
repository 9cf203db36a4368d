// ============================================================================
// rfe_est_feed_terms.vh : swap terms of the RTL feed, for proof
// ============================================================================

   // Swap terms
   (* keep *) wire [28:0] term_restart_limit = restart_valid ? restart_limit : 29'd0;
   (* keep *) wire        term_after_restart = due_restart_valid & due_after_restart;
   (* keep *) wire        term_at_restart    = due_restart_valid & due_at_restart;
   (* keep *) wire        term_index_match   = due_restart_valid & due_index_match;
