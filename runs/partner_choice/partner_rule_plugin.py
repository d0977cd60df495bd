import os
import mpi_model


def pytest_configure(config):
    mpi_model.PARTNER_RULE = os.environ["PARTNER_RULE"]
