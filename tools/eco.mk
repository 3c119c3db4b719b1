# Equivalence of two netlists, for the ECO's comparison of its new synthesis with the base release's
EQUIVALENCE_NETLISTS_RUN = tools/eqcheck_netlists.sh
