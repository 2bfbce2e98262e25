# Mbira-JCR ECO rounds on the routed database
# No ECO has been needed yet.
