Release 1.2 ECO
===============

This folder keeps the patches, layout stages and sign-off configuration of release 1.2's
functional ECO on release 1.1's routed database. They are laid out as they stood at commit
7e89cf5, where ``make eco`` and ``make signoff`` run them. Later releases carry the change in
``rtl/`` and ``tb/``, so nothing here is part of the build or of CI. To rebuild release 1.2, check
out 7e89cf5.
