# Final DEF cut short: the nets have no END
/^END NETS$/d
