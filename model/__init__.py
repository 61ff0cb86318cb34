# Toccoa-LDPC reference model
