# Drops the brace that closes the output pin, behind its timing group
/^      }$/{n;/^    }$/d}
