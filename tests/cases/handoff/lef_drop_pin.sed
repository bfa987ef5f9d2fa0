# req_ready goes missing from the top's abstract
/^  PIN req_ready$/,/^  END req_ready$/d
