# Registers whose next state the length rule changes
g_engine[[]*[]].u_link.header_valid$*
g_engine[[]*[]].u_link.header_error$*
g_engine[[]*[]].u_link.data_mode[[]*
g_engine[[]*[]].u_link.credits_1_owed[[]*
u_tunnel_if.check_pdf_known$*
