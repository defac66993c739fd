"""Reference model of one Coiba-JBR link (jbr_link)."""
