# Hand-off views of both revisions
